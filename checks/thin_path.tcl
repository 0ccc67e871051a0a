# Slack at SS of release 2.1's thinnest path, from the window's pop decision to the frame-size registers

set platform $::env(PLATFORM_DIR)
set corner SS

if {[catch {
  foreach file [list $::env(THIN_PATH_DEF) $::env(THIN_PATH_SPEF)] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set memories {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28}
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
  }
  read_def $::env(THIN_PATH_DEF)
  if {[info exists ::env(THIN_PATH_EDIT)] && $::env(THIN_PATH_EDIT) ne ""} {
    source $::env(THIN_PATH_EDIT)
  }
  read_spef $::env(THIN_PATH_SPEF)
  read_sdc $::env(THIN_PATH_SDC)
  set_propagated_clock [all_clocks]

  # The path of 2.1's worst setup, then the worst into any frame-size register and the worst from core_clk to cfg_clk
  set groups [list \
    "2.1's path" [list -from [get_pins -quiet {u_sorter.data[0][2]*/CLK}] -to [get_pins -quiet {u_regs.cfg_prb_per_frame[3]*/D}]] \
    "into the frame-size registers" [list -to [get_pins -quiet {u_regs.cfg_prb_per_frame[*]*/D u_regs.cfg_mtu*/D u_regs.frame_size_pending*/D}]] \
    "core_clk to cfg_clk" [list -from [get_clocks core_clk] -to [get_clocks cfg_clk]]]
  foreach {name options} $groups {
    set paths [find_timing_paths {*}$options -path_delay max]
    if {![llength $paths]} {
      error "no path $name"
    }
    set path [lindex $paths 0]
    puts [format "INFO  %s: slack %.1f ps at %s, from %s" $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
} message]} {
  puts "FAIL  the report could not run: $message"
  exit 1
}
puts "THIN PATH REPORTED"
