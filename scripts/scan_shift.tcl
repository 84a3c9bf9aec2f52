source scripts/models/netlist.tcl
set block [ord::get_db_block]

# A scan element is a load that takes the chain: a scan flop's SI, a lockup latch's D, or the scan_out port.
# Buffers and inverters are walked through, so that repair and hold buffers on a link are allowed.
proc scan_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list lockup $inst $inverted]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst getFirstOutput] getNet] $inverted]
    } elseif {[string match INV* $master]} {
      lappend found {*}[scan_loads [[$inst getFirstOutput] getNet] [expr {!$inverted}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $index $inverted]
    }
  }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# TRACE
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "scan: the design has no scan_in port"
}

set errors 0
set chained 0
set visited {}
set table [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set lockups 0
  set inverted 0
  set status ""
  while {$status eq ""} {
    if {$net eq "NULL"} {
      set status "open link after $flops flops"
      break
    }
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      set status "net [$net getName] after $flops flops has [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind target inverted
    if {$kind eq "port"} {
      set status [expr {$target == $chain ? "done" : "reaches scan_out\[$target\]"}]
      break
    }
    set name [$target getName]
    if {[dict exists $visited $name]} {
      set status "meets $name a second time"
      break
    }
    dict set visited $name $chain
    if {$kind eq "lockup"} {
      incr lockups
      set net [output_net $target Q]
    } else {
      incr flops
      incr chained
      set inverted [expr {!$inverted}]
      set net [output_net $target QN]
    }
  }
  if {$status ne "done"} {
    puts "scan: chain $chain cannot be traced: $status"
    incr errors
    continue
  }
  puts "scan: chain $chain has $flops flops, $lockups lockup latches, output [expr {$inverted ? "inverted" : "true"}]"
  puts $table "$chain $flops $lockups $inverted"
}
close $table

# Every scan flop must sit on a chain
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $visited [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
puts "scan: $scan_flops scan flops, $chained on the chains"
if {[llength $off_chain]} {
  puts "scan: [llength $off_chain] scan flops are on no chain, first [lrange $off_chain 0 4]"
  incr errors
}
if {$errors} {
  error "scan: $errors tracing errors"
}
