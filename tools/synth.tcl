# Synthesis of schio_fhs with gatesyn, at the slow corner
# Run from the repository root by tools/tools.mk, which passes its settings in the environment.

set out_dir $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# Libraries
# The memory views come last, because the first file sets the units (ps, fF)
foreach lib $env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MEMORY_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, so the scan swap in the layout could not convert it
set_dont_use {DFFHQx4_ASAP7_75t_*}

# Design
read_rtl -top schio_fhs -parameter SORT_DEPTH=$env(SORT_DEPTH) -ignore_assertions {*}$env(RTL_FILES)

# Registers keep their names and stored polarity, so that sign-off's register-by-register comparison
# with the RTL can pair them. gatesyn would otherwise join registers that are constant or equal from reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff constraints/schio_fhs_flow.sdc

# The port budgets count from the mean clock arrival at the registers, not from the clock ports, so the
# estimate must not add the depth of the clock tree to them.
set_layout_estimate -figures {latency 0}

# Clock gates stay as instantiated, the ones held open included
set_dont_touch [get_cells -hierarchical * -filter "ref_name =~ ICG*"]

# Build
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/schio_fhs.v
