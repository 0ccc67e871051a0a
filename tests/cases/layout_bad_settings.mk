# Layout settings with signals up to M8 and seven chains on core_clk

export MACRO_PLACE_HALO = 1.08 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk air_clk
export SPARE_TILES = 13 8
export SPARE_GROUP = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R L
