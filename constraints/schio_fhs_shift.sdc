# Schio-FHS scan shift mode (ps, fF)

# Shift clock
# The chip's clock controller drives the shift clock onto all three clock pins, so one clock stands on the three ports.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports {core_clk cfg_clk air_clk}]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds scan_en high, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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
# The test controller launches scan_in and captures scan_out on scan_clk next to the block, so each side takes 30%
# of the period and leaves 40% for the chip's own routing. The functional ports are held or ignored during shift
# and get the same figure, so that no port is left untimed.
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set inputs [delete_from_list $inputs [get_ports {scan_en core_rst_n cfg_rst_n air_rst_n}]]
set_input_delay {*}$reference -max 3000 $inputs
set_input_delay {*}$reference -min 0 $inputs
set_output_delay {*}$reference -max 3000 [all_outputs]
set_output_delay {*}$reference -min 0 [all_outputs]

# Resets
# Each reset port is asynchronous and reaches only the two flops of its reset synchronizer. The bound of the
# functional mode, one core period, is kept so that both modes time the same wires. The release is resolved by
# the synchronizer, so hold (removal) is cut.
set reset_ports [get_ports {core_rst_n cfg_rst_n air_rst_n}]
set_max_delay 1241.212 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Air-domain crossings
# In shift nothing uses what the first synchronizer stages and frame_time capture from the air domain: the
# synchronizers are not scanned, and frame_time takes its scan input. The functional mode cuts hold on these
# paths, so the flow never repairs it across the air tree and the core and cfg trees. Hold is cut here as well.
# The shift check on the layout's netlist runs a second time with every one of these capture points held
# unknown, and each chain must still shift exactly.
set air_launch [get_cells {u_airtime.air_gray[*]* u_airtime.air_valid* u_airtime.frame_toggle* u_airtime.frame_hold[*]*}]
set air_capture [get_cells {u_airtime.u_gray_sync.g_bit[*].u_stage1 u_airtime.u_valid_sync.g_bit[*].u_stage1 u_airtime.u_frame_sync.g_bit[*].u_stage1 u_airtime.frame_time[*]*}]
set_false_path -hold -from $air_launch -to $air_capture
