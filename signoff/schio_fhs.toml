include = ["signoff/schio_fhs.limits.toml", "signoff/schio_fhs.faults.toml"]
name = "schio_fhs-3.1"
design = "design.json"

# cfg_clk is core_clk divided by two outside the block, with rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# A run can judge a saved copy of a layout with -D layout=FOLDER -D synth=FILE -D start=FILE
[vars]
layout = "build/pnr/results/asap7/schio_fhs/base"
synth = "build/synth/schio_fhs.v"
start = "build/releases/3.0/tree/build/pnr/results/asap7/schio_fhs/base/6_final.def"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Release 3.1 is release 3.0's floorplan with a new walker. A top built for 3.0 sees the same ports, pin
# shapes, pin order and outline, against 3.0's final DEF, which make gds-3.0 rebuilds.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]

# Die of release 3.0: 15% below release 2.1's 26,211 um2, so that the top can place two instances
[[goal]]
figure = "die_area_um2"
max = 22279

# Workload power at the slow corner: release 2.0's goal, 20% below release 1.1's 51.5 mW (run 29)
[[goal]]
figure = "power_mw"
max = 41.2

# Memories, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/schio_fhs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/schio_fhs_shift.sdc"]

# Port environment in both modes, and the designers' budgets where the specification sets none:
# the scan ports in functional use (40% of their chain's clock) and every port in shift (3 ns)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Undecoded address bits
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "AXI4-Lite accesses are whole 32-bit words, so address bits 1 and 0 are not decoded"

# Response bit 0
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_airtime.air_gray*", "u_airtime.air_valid*"]
reason = "air time in Gray code and its valid flag, a two-stage synchronizer a bit; the core takes only a sample that holds or steps by one, and the valid flag also arms the frame-start receiver in cfg"

[[crossing]]
scheme = "synchroniser"
from = ["u_airtime.frame_toggle*"]
reason = "frame-start toggle, which flips once for each capture"

[[crossing]]
scheme = "qualified"
from = ["u_airtime.frame_hold*"]
reason = "captured air time, held until cfg loads it on a change of the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "air_rst_n"]
reason = "asynchronous reset ports, each released through its own reset synchronizer"

# Scan is stitched in the layout and compared in functional use
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched after placement; the RTL ties scan_out low"

# Walker branches that formal proofs show unreachable (doc/formal.rst)
[[coverage.exclude]]
module = "fhs_walker"
text = ["left_now = head_pending ? list_count : list_count - 10'd1;"]
reason = "unreachable: formal/fhs_walker.sby proves branch_not_covered_walker_88 (formal/fhs_walker_branches.sv) by k-induction under the rule walker_send_pop_room (a send pops only with bd_room high), which rtl/fhs_walker.sv asserts in every testbench run and formal/fhs_release.sby proves on the window, walker and builder together"

[[coverage.exclude]]
module = "fhs_walker"
text = ["last_now = head_pending ? list_count == 10'd1 : list_count == 10'd2;"]
reason = "unreachable: formal/fhs_walker.sby proves branch_not_covered_walker_97 (formal/fhs_walker_branches.sv) by k-induction under the rule walker_send_pop_room (a send pops only with bd_room high), which rtl/fhs_walker.sv asserts in every testbench run and formal/fhs_release.sby proves on the window, walker and builder together"

[[coverage.exclude]]
module = "fhs_walker"
text = ["default: begin"]
reason = "unreachable: formal/fhs_walker.sby proves branch_not_covered_walker_135 (formal/fhs_walker_branches.sv) by k-induction with no rule on the inputs, because every assignment of state is one of its three codes"

[[coverage.exclude]]
module = "fhs_walker"
text = ["end else if (walk_start) begin"]
reason = "unreachable: formal/fhs_walker.sby proves branch_not_covered_walker_223 (formal/fhs_walker_branches.sv) by k-induction with the lemma walker_head_pending_low, under the rule walker_send_pop_room (a send pops only with bd_room high), which rtl/fhs_walker.sv asserts in every testbench run and formal/fhs_release.sby proves on the window, walker and builder together"
