# Release 2.1 on the 2.0 netlist: the registers take list_free = list_idle && !pop_plan where they took
# list_idle. In 2.0, list_idle's flop has only QN, and its one functional load net feeds the two gates of
# the frame-size apply and of the pending flag's reset value. Both take !list_free in its place, which is
# !(list_idle && !pop_plan). The scan link from the same QN stays.
#
# Names are those of the 2.0 final netlist, which make gds-2.0 rebuilds to its released DEF. Each load
# must still be on the net the patch expects, and net26 must be !pop_plan: the net that the window's
# claim register takes through a NOR2 with the reset (claim <= pop_plan when out of reset).

# !pop_plan
expect_net net26 {_084353_ A}

# list_idle, then !(list_idle && !pop_plan)
spare_gate list_idle INVx1_ASAP7_75t_R {A {{u_window.list_idle$_SDFF_PP1_} QN}}
spare_gate list_busy NAND2x1_ASAP7_75t_R {A {list_idle Y} B {rebuffer26 Y}}

# The registers' loads of !list_idle
move_load {_054973_ B} {{u_window.list_idle$_SDFF_PP1_} QN} {list_busy Y}
move_load {_084289_ B} {{u_window.list_idle$_SDFF_PP1_} QN} {list_busy Y}
