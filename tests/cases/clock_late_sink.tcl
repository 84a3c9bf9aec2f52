set input $env(LATE_INPUT)
set output $env(LATE_OUTPUT)
set wanted "gen_lane\[0\].u_elastic_buffer.write_count\[0\]_reg"
set length 10

read_db $input
set block [ord::get_db_block]
set sink ""
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq $wanted} {
    set sink $inst
    break
  }
}
if {$sink eq ""} {
  puts "ERROR $wanted not found"
  exit 1
}

# Buffer chain in front of one register's clock pin, which makes it the latest sink of lane_clk0 by far
set clock_pin [$sink findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$sink getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set stage 0} {$stage < $length} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_sink_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_sink_net$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "$length buffers in front of the clock pin of $wanted"

write_db $output
