# Placed layout with the test enable of the counter memory's clock gate tied low

set gate [$block findInst u_counters.u_count_mem.u_clock_gate.u_cell]
if {$gate eq "NULL"} {
  error "no clock gate u_counters.u_count_mem.u_clock_gate.u_cell"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_memory_gate_enable_tie]
set low [odb::dbNet_create $block case_memory_gate_enable_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "INFO  test enable of [$gate getName] tied low"
