[tasks]
prove
reach
no_rule

[options]
prove: mode prove
prove: depth 12
reach: mode cover
reach: depth 16
no_rule: mode prove
no_rule: depth 4

[engines]
smtbmc yices

[script]
read_slang -D FORMAL --top fhs_walker fhs_pkg.sv fhs_walker.sv fhs_tb_assumptions.sv fhs_walker_branches.sv
# The walker's own input checks run in simulation only
chformal -remove t:$check n:u_walker_* %d
no_rule: chformal -remove n:u_walker_rules.*

# Equal checks stay apart, each under its own name
setattr -set keep 1 t:$check
prep -top fhs_walker

[files]
rtl/fhs_pkg.sv
rtl/fhs_walker.sv
tb/fhs_tb_assumptions.sv
formal/fhs_walker_branches.sv
