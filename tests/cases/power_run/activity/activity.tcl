set "::so::activity(core_clk)" {1.61031e+09 0.5}
set "::so::activity(cfg_clk)" {8.05162e+08 0.5}
set "::so::activity(air_clk)" {9.83281e+08 0.5}
set "::so::activity(u_desc_store.u_desc_bank0.g_256x128.u_macro.clk)" {1.61031e+09 0.5}
set "::so::activity(u_desc_store.u_desc_bank0.g_256x128.u_macro.ce_in)" {1.0599e+07 0.00667}
set "::so::activity(u_desc_store.g_bank\[0\].free_map\[0\]$_SDFF_PP1_.CLK)" {1.61031e+09 0.5}
set "::so::activity(u_desc_store.g_bank\[0\].free_map\[0\]$_SDFF_PP1_.D)" {0 0}
set "::so::activity(u_desc_store.g_bank\[0\].free_map\[0\]$_SDFF_PP1_.QN)" {0 1}
set "::so::activity(u_intake.open\[3\]$_SDFFE_PP0P_.CLK)" {1.61031e+09 0.5}
set "::so::activity(u_intake.open\[3\]$_SDFFE_PP0P_.D)" {36548.4 0.2}
set "::so::activity(u_intake.open\[3\]$_SDFFE_PP0P_.QN)" {36548.4 0.8}
set "::so::activity(u_desc_store.g_entry\[0\].u_entry_gate.u_cell.CLK)" {1.61031e+09 0.5}
set "::so::activity(u_desc_store.g_entry\[0\].u_entry_gate.u_cell.GCLK)" {2.08326e+07 0.0065}
set "::so::activity(clkbuf_0_core_clk.Y)" {1.61031e+09 0.5}
set "::so::activity(clock_offset_u_desc_bank0.Y)" {1.61031e+09 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
