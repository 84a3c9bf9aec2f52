set input $env(DETOUR_INPUT)
set output $env(DETOUR_OUTPUT)
set lane [expr {[info exists env(DETOUR_LANE)] ? $env(DETOUR_LANE) : 2}]
set bits [expr {[info exists env(DETOUR_BITS)] ? $env(DETOUR_BITS) : 1}]
set length [expr {[info exists env(DETOUR_BUFFERS)] ? $env(DETOUR_BUFFERS) : 20}]

read_db $input
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach bit $bits {
  set wanted "gen_lane\[$lane\].u_elastic_buffer.u_write_pointer_sync.stage1\[$bit\]_reg"
  set capture ""
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $wanted} {
      set capture $inst
      break
    }
  }
  if {$capture eq ""} {
    puts "ERROR $wanted not found"
    exit 1
  }

  # Buffer chain in front of D, placed on the stage itself so that the delay is the chain's own
  set data [$capture findITerm D]
  set net [$data getNet]
  $data disconnect
  lassign [$capture getLocation] x y
  for {set stage 0} {$stage < $length} {incr stage} {
    set buffer [odb::dbInst_create $block $master detour_lane${lane}_bit${bit}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block detour_lane${lane}_bit${bit}_net$stage]
    [$buffer findITerm Y] connect $net
  }
  $data connect $net
  puts "lane $lane bit $bit: $length buffers in front of D of $wanted"
}

write_db $output
