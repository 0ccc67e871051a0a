# Schio-FHS sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# drop is judged at the slow corner, where the targets are set; memory power is added to what their views draw
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeram7_64x28 = 2.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.241212
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.482424
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "air_clk"
modes = ["func"]
period_ns = 2.034505
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# functional port budgets; each interface's figure holds for all its signals
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["plreq_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["pldat_*"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 1.10]
output_ns = [0.0, 1.10]

[[timing.port]]
name = ["air_frame_start"]
modes = ["func"]
input_ns = [0.0, 0.90]

# paced MAC-stream rate of the workload run, counting 24 bytes of preamble, FCS and gap per frame
[[goal]]
figure = "bench_line_gbps"
min = 99.0
max = 100.5

# outline at RTL freeze: the 2:1 die that 53% starting utilization gives the frozen netlist (228.96 x 114.48 um)
[[goal]]
figure = "die_area_um2"
max = 26500
