[tasks]
window
regs
regs_reach
regs_no_rule

[options]
window: mode prove
window: depth 4
regs: mode prove
regs: depth 4
regs_reach: mode cover
regs_reach: depth 8
regs_no_rule: mode prove
regs_no_rule: depth 4

[engines]
smtbmc yices

[script]
window: read_slang --top fhs_window fhs_pkg.sv fhs_window.sv fhs_window_hold.sv
regs: read_slang --top fhs_regs fhs_pkg.sv fhs_formal_cells.sv fhs_clock_gate.sv fhs_regs.sv fhs_regs_fix.sv
regs_reach: read_slang --top fhs_regs fhs_pkg.sv fhs_formal_cells.sv fhs_clock_gate.sv fhs_regs.sv fhs_regs_fix.sv
regs_no_rule: read_slang --top fhs_regs fhs_pkg.sv fhs_formal_cells.sv fhs_clock_gate.sv fhs_regs.sv fhs_regs_fix.sv

# Clock-gate cells open, registers behind the gates free in every cycle
cutpoint -blackbox
proc
opt_clean
regs: cutpoint t:$dff w:clk %co1:+[CLK] %d
regs_reach: cutpoint t:$dff w:clk %co1:+[CLK] %d
regs_no_rule: cutpoint t:$dff w:clk %co1:+[CLK] %d
# The bad input drops the rule, and the RTL's own check of it, so that the apply itself must fail
regs_no_rule: chformal -remove n:u_regs_fix_check.regs_window_rule
regs_no_rule: chformal -remove t:$check n:u_regs_fix_check.* %d

# Equal checks stay apart, each under its own name
setattr -set keep 1 t:$check
window: prep -top fhs_window
regs: prep -top fhs_regs
regs_reach: prep -top fhs_regs
regs_no_rule: prep -top fhs_regs

[files]
rtl/fhs_pkg.sv
formal/fhs_formal_cells.sv
rtl/fhs_clock_gate.sv
rtl/fhs_window.sv
rtl/fhs_regs.sv
formal/fhs_window_hold.sv
formal/fhs_regs_fix.sv
