# Synthesized netlist as a DEF without floorplan or placement

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28} {
  read_lef $platform/lef/$memory.lef
}

read_verilog $::env(NETLIST_FILE)
link_design schio_fhs

write_def $::env(NETLIST_DEF)
