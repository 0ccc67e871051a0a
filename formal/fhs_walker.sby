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
read_slang --top fhs_walker fhs_pkg.sv fhs_walker.sv fhs_walker_branches.sv
# The walker's own input checks run in simulation only, and its send rule is assumed
chformal -remove t:$check n:u_walker_* n:walker_send_pop_room %u %d
prove: chformal -assert2assume n:walker_send_pop_room
reach: chformal -assert2assume n:walker_send_pop_room
no_rule: chformal -remove n:walker_send_pop_room

# Equal checks stay apart, each under its own name
setattr -set keep 1 t:$check
prep -top fhs_walker

[files]
rtl/fhs_pkg.sv
rtl/fhs_walker.sv
formal/fhs_walker_branches.sv
