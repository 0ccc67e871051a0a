# Shift clock of the timing models, one for each clock pin
# write_timing_model relates every arc to the first port of a clock, so with one shift clock on all three
# pins the cfg and air registers would be timed against core_clk. Each pin gets a copy of the clock instead.
/^create_clock -name scan_clk .*\[get_ports {core_clk cfg_clk air_clk}\]$/ {
  h
  s/\[get_ports {core_clk cfg_clk air_clk}\]/[get_ports core_clk]/
  p
  g
  s/-name scan_clk /-name scan_clk_cfg /
  s/\[get_ports {core_clk cfg_clk air_clk}\]/[get_ports cfg_clk]/
  p
  g
  s/-name scan_clk /-name scan_clk_air /
  s/\[get_ports {core_clk cfg_clk air_clk}\]/[get_ports air_clk]/
}
/^ *set_driving_cell /d
