# ECO hook for laypnr: setup and hold repair on the extracted layout

# Only ends that miss the hold margin are padded. Without -hold_missed_only
# the repair also pads ends that meet it narrowly, which after the 1.1 logic
# change put 329 buffers on ends the ECO had not touched to mend one end.
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -hold_missed_only -verbose
