# Picture of the nets that the ECO routed again, highlighted over the layout around them (openroad -gui)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(LAYOUT_DEF)

# In the GUI an error would leave the session waiting, so every step runs under catch
if {[catch {
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Nets of the spare report's list
set channel [open $::env(ECO_SPARE_REPORT)]
set lines [split [read $channel] "\n"]
close $channel
set start [lsearch -glob $lines "Nets rerouted:*"]
if {$start < 0} {
  puts "FAIL  no 'Nets rerouted' line in $::env(ECO_SPARE_REPORT)"
  exit 1
}
set nets {}
foreach line [lrange $lines [expr {$start + 1}] end] {
  if {![string match "  *" $line]} {
    break
  }
  lappend nets [string trim $line]
}

# Their extent, with a margin
set box ""
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "FAIL  net $name has no wire in $::env(LAYOUT_DEF)"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    set edges [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
        [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  select -type Net -name $name -highlight 0
}
set margin [expr {10 * $dbu}]
set area [lmap value $box sign {-1 -1 1 1} {expr {($value + $sign * $margin) / double($dbu)}}]

save_image -area $area -width 1200 \
  -display_option {Layers/* false} \
  -display_option {Layers/M2 true} \
  -display_option {Layers/M3 true} \
  -display_option {Layers/M4 true} \
  -display_option {Layers/M5 true} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(ECO_PICTURE)
puts "PASS  [llength $nets] nets drawn in [format {%.1f %.1f %.1f %.1f} {*}$area] um"
} message]} {
  puts "FAIL  $message"
  exit 1
}
exit 0
