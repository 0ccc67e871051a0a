# A load that the patch takes for a load of !list_idle, but which is on another net: the scan link of
# u_window.list_idle, whose SI pin is on the QN of the flop before it in the chain
spare_gate list_busy NAND2x1_ASAP7_75t_R {A {{u_window.list_idle$_SDFF_PP1_} QN} B {rebuffer26 Y}}
move_load {{u_window.list_idle$_SDFF_PP1_} SI} {{u_window.list_idle$_SDFF_PP1_} QN} {list_busy Y}
