# Placed layout with the test enable of one clock gate tied low

set gate ""
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_gate_enable_tie]
set low [odb::dbNet_create $block case_gate_enable_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "INFO  test enable of [$gate getName] tied low"
