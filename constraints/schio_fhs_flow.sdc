# Schio-FHS functional constraints for synthesis and layout (ps, fF)

# Clocks
# cfg_clk is core_clk divided by two outside the block with rising edges aligned, so the two are timed together.
create_clock -name core_clk -period 1241.212 -waveform {0 620.606} [get_ports core_clk]
create_clock -name cfg_clk -period 2482.424 -waveform {0 1241.212} [get_ports cfg_clk]
create_clock -name air_clk -period 2034.505 -waveform {0 1017.2525} [get_ports air_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take 10% at every corner
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set air [at_mean_arrival air_clk]

proc port_budget {reference budget ports} {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# core_clk streams
port_budget $core 560 {desc_*}
port_budget $core 560 {plreq_*}
port_budget $core 620 {pldat_*}
port_budget $core 500 {mac_*}

# cfg_clk registers
port_budget $cfg 1100 {axil_*}

# air_clk frame start
port_budget $air 900 {air_frame_start}

# Scan ports
# The chains are idle here, but their ports are timed on the clock of their chain at 40% of its period so that
# every port stays constrained and the flow repairs hold at the chain ends. Chains 0 to 5 are core_clk, 6 cfg_clk
# and 7 air_clk.
port_budget $core 497 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
port_budget $core 497 {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
port_budget $cfg 993 {scan_in[6] scan_out[6]}
port_budget $air 814 {scan_in[7] scan_out[7]}

# Air time into core
# The air count crosses as Gray code with a valid flag, each bit into its own two-stage synchronizer. A skew
# between Gray bits of one core period could let one core sample read n and the next n + 2, which the core's
# step check rejects, dropping every pending list. The count steps every 2034.5 ps, so the skew must stay well
# below 2034.5 - 1241.2 = 793 ps less jitter and aperture. A bound of 600 ps on each path, clock latency aside,
# holds it there. Hold is cut because the synchronizer takes any arrival.
set gray_launch [get_cells {u_airtime.air_gray[*]* u_airtime.air_valid*}]
set gray_capture [get_cells {u_airtime.u_gray_sync.g_bit[*].u_stage1 u_airtime.u_valid_sync.g_bit[*].u_stage1}]
set_max_delay 600 -ignore_clock_latency -from $gray_launch -to $gray_capture
set_false_path -hold -from $gray_launch -to $gray_capture

# Frame-start capture into cfg
# The captured count waits in frame_hold while a toggle and the air valid flag cross through two-stage
# synchronizers. frame_time loads frame_hold at least two cfg_clk edges after the toggle is first sampled, and
# the air side makes no new capture for six air_clk cycles, which counts on the toggle arriving within one core
# period. Bounding the toggle, the flag and the held count alike at one core period, clock latency aside, keeps
# the count settled a full cfg_clk period before it is loaded. Hold is cut because the count is held.
set frame_launch [get_cells {u_airtime.frame_toggle* u_airtime.air_valid* u_airtime.frame_hold[*]*}]
set frame_capture [get_cells {u_airtime.u_frame_sync.g_bit[*].u_stage1 u_airtime.frame_time[*]*}]
set_max_delay 1241.212 -ignore_clock_latency -from $frame_launch -to $frame_capture
set_false_path -hold -from $frame_launch -to $frame_capture

# Resets
# Each reset port is asynchronous and reaches only the two flops of its reset synchronizer. A bound of one core
# period keeps the assertion within one cycle of the fastest clock. The release is resolved by the synchronizer,
# so hold (removal) is cut.
set reset_ports [get_ports {core_rst_n cfg_rst_n air_rst_n}]
set_max_delay 1241.212 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
