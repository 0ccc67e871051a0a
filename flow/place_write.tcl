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
