# Setup repair after the placement's own repair of slew, load and fanout

# Hold is left to the clock tree stage, since the clocks are still ideal.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
report_worst_slack -max -digits 1
report_tns -digits 1
