# Placed layout without the spare groups of the south-east corner, with a spare input on scan_en, a spare output in use and a spare flop on core_clk

foreach inst [$block getInsts] {
  if {[regexp {^spare_1[23]_[01]_} [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

set gate [$block findInst spare_00_0_0]
[$gate findITerm A] disconnect
[$gate findITerm A] connect [$block findNet scan_en]

set buffer [$block findInst spare_00_0_5]
set inverter [$block findInst spare_00_0_4]
set net [odb::dbNet_create $block spare_00_0_used]
[$buffer findITerm Y] connect $net
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $net

set flop [$block findInst spare_01_0_6]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [$block findNet core_clk]
