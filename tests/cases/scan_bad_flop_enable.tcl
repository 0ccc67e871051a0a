# Placed layout with the scan enable of one scan flop of a chain (not a spare) tied low

set flop ""
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
    set flop $inst
    break
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_scan_enable_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "INFO  scan enable of [$flop getName] tied low"
