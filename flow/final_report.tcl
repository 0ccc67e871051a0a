# Timing and clock schedule of the final layout at every corner

source [file join [file dirname [info script]] layout_common.tcl]

# The kit has one set of extraction rules. The flow reads the SPEF once for
# all corners, which leaves the fast corner's hold a few ps off, so each
# corner reads it again for itself.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_timing_summary $::env(REPORTS_DIR)/6_timing.rpt
report_clock_schedule $::env(REPORTS_DIR)/6_clock.rpt
