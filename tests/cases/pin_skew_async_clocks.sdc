# core_clk and cfg_clk taken as unrelated, as if the divider were not known
set_clock_groups -asynchronous -group core_clk -group cfg_clk
