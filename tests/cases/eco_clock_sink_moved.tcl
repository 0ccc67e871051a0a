# ECO case: a 1.0 scan flop taken from its cfg_clk leaf onto another one, which the clock tree check must reject

set block [ord::get_db_block]
set from [$block findNet clknet_leaf_7_cfg_clk]
set to [$block findNet clknet_leaf_9_cfg_clk]
foreach iterm [$from getITerms] {
  if {[string match "SDFH*" [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $to
    puts "case: [[$iterm getInst] getName] moved from clknet_leaf_7_cfg_clk to clknet_leaf_9_cfg_clk"
    break
  }
}
