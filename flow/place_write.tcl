# Placed layout and its worst paths

write_def $::env(RESULTS_DIR)/3_place.def

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pin fanout} -digits 1 > $reports/3_place_worst_paths.rpt
report_worst_slack -max -digits 1 > $reports/3_place_slack.rpt
report_tns -digits 1 >> $reports/3_place_slack.rpt
report_design_area >> $reports/3_place_slack.rpt

# Netlist for equivalence, without the tap cells that hold no logic
set tap_masters {}
foreach master [get_lib_cells -quiet TAPCELL*] {
  lappend tap_masters [get_name $master]
}
write_verilog -remove_cells [lsort -unique $tap_masters] $::env(RESULTS_DIR)/3_place.v

# Legal cells and macros, every supply pin on the grid
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Spare cells at their legal places
set spares {}
set count [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "spare_*" [$inst getName]] && ![string match "TIE*" $master]} {
    lappend spares [list [$inst getName] $inst]
    dict incr count $master
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set channel [open $reports/3_spares.rpt w]
puts $channel "Spare cells: [llength $spares]"
foreach master [lsort [dict keys $count]] {
  puts $channel [format "  %-24s %4d" $master [dict get $count $master]]
}
puts $channel ""
puts $channel [format "%-16s %-24s %9s %9s" instance master x_um y_um]
foreach pair [lsort -dictionary -index 0 $spares] {
  set inst [lindex $pair 1]
  lassign [$inst getLocation] x y
  puts $channel [format "%-16s %-24s %9.3f %9.3f" [lindex $pair 0] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $channel
