set input $env(CUT_INPUT)
set output $env(CUT_OUTPUT)
set wanted "gen_lane\[1\].u_elastic_buffer.u_write_pointer_sync.stage1\[2\]_reg"

read_db $input
set capture ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq $wanted} {
    set capture $inst
    break
  }
}
if {$capture eq ""} {
  puts "ERROR $wanted not found"
  exit 1
}
# The bus then has a bit that no lane register launches.
[$capture findITerm D] disconnect
puts "D of $wanted left open"

write_db $output
