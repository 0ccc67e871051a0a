# LEF abstract of the final layout

read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Every layer that the block uses is blocked over the whole die, so that the top routes nothing across it
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
