read_db $::env(RESULTS)/$::env(STAGE).odb
set block [ord::get_db_block]
set scale [expr {1000.0 / [$block getDbUnitsPerMicron]}]
proc nanometres {box} {
  global scale
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {round($value * $scale)} }]
}

set channel [open $::env(RESULTS)/$::env(STAGE).boxes w]
set die [$block getDieArea]
puts $channel "die [nanometres $die]"
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $channel "$kind [nanometres $box]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $channel "pin [nanometres $box]"
  }
}
close $channel
