# Layout settings with signals up to M8 and seven chains on core_clk

export MACRO_PLACE_HALO = 1.08 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk air_clk
