# Timing model of the final layout in one mode at one corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the mean arrival of the built trees
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Figures for the run record
report_checks -path_delay max -from [get_ports desc_tvalid] -format full_clock_expanded
report_checks -path_delay min -from [get_ports desc_tvalid] -format full_clock_expanded
report_checks -path_delay max -to [get_ports mac_tvalid] -format full_clock_expanded
report_checks -path_delay min -to [get_ports mac_tvalid] -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name schio_fhs_$::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER) -cell_name schio_fhs $::env(HANDOFF_LIBERTY)
