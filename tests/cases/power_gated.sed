# The memory clock pin of the small run toggling only in the cycles of its enable, as behind a gate
s/^\(set "::so::activity(u_desc_store.u_desc_bank0.g_256x128.u_macro.clk)"\) {1.61031e+09 0.5}/\1 {1.0599e+07 0.0033}/
