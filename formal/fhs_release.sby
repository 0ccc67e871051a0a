[tasks]
prove
reach

[options]
prove: mode prove
prove: depth 16
reach: mode cover
reach: depth 24

[engines]
smtbmc yices

[script]
read_slang --top fhs_release fhs_pkg.sv fhs_formal_cells.sv fhs_clock_gate.sv fhs_sram_sp.sv fhs_window.sv fhs_walker.sv fhs_builder_frames.sv fhs_builder_merge.sv fhs_builder.sv fhs_walker_branches.sv fhs_release.sv
# Memory and clock-gate cells open, registers behind the gates free in every cycle
cutpoint -blackbox
proc
opt_clean
cutpoint t:$dff w:clk %co1:+[CLK] %d

# The units' own input checks run in simulation only
chformal -remove t:$check n:u_walker.u_walker_* n:u_walker.walker_send_pop_room %u %d

# Equal checks stay apart, each under its own name
setattr -set keep 1 t:$check
prep -top fhs_release

[files]
rtl/fhs_pkg.sv
formal/fhs_formal_cells.sv
rtl/fhs_clock_gate.sv
rtl/fhs_sram_sp.sv
rtl/fhs_window.sv
rtl/fhs_walker.sv
rtl/fhs_builder_frames.sv
rtl/fhs_builder_merge.sv
rtl/fhs_builder.sv
formal/fhs_walker_branches.sv
formal/fhs_release.sv
