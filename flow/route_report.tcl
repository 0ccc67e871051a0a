# Timing and clock schedule on the global routes

source [file join [file dirname [info script]] layout_common.tcl]

estimate_parasitics -global_routing
report_timing_summary $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_clock_schedule $::env(REPORTS_DIR)/5_1_grt_clock.rpt

# Repair on the global routes must leave every port buffer in place
set bare [llength [bare_ports]]
if {$bare} {
  utl::warn FLW 944 "$bare ports lost their buffer in repair on the global routes; the ECO puts them back."
}
