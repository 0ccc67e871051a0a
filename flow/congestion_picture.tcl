# Picture of the global-routing congestion map, and the worst gcells
#
# OpenROAD's heat map "Routing Congestion" draws, for each gcell, usage over capacity of its fuller direction,
# with the tracks of M2, M4 and M6 summed for the horizontal one and those of M3, M5 and M7 for the vertical.
# This OpenROAD can't read the flow's database, so flow/congestion_grid.tcl has the layout tool write it as DEF
# and the gcell capacity and usage that the flow's global route stored. Nothing is routed again: the numbers
# are put into the gcell grid that the DEF gives, and the GUI draws them with the macros and a legend;
# flow/congestion_png.py then frames the die, which the heat map covers, and stores the picture small.
# The router counts a track under an obstruction or a supply strap as used, so the macros, whose obstructions
# cover M1 to M4, read at least three quarters full.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# A macro's short name: u_desc_store.u_desc_bank0.g_256x128.u_macro gives bank0
proc short_name {inst} {
  set parts [split [$inst getName] .]
  set name [expr {[llength $parts] > 2 ? [lindex $parts end-2] : [$inst getName]}]
  regsub {^u_(desc_)?} $name {} name
  return $name
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(CONGESTION_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set source_odb $::env(CONGESTION_ODB)

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc macro_at {x y} {
  foreach inst $::macros {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $inst
    }
  }
  return ""
}

# The flow's gcell capacity and usage, summed by direction for each gcell
set grid [$block getGCellGrid]
set in [open $::env(CONGESTION_GRID)]
set layer_count 0
set over_layers 0
set over_tracks 0
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name x y capacity usage
  if {![info exists layer_of($name)]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      fail "the grid names $name, which the technology lacks"
    }
    set layer_of($name) $layer
    set dir_of($name) [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
    lappend layers_by_dir($dir_of($name)) $name
  }
  if {$grid eq "NULL"} {
    fail "the DEF of $source_odb has no gcell grid for the usage of its database"
  }
  $grid setCapacity $layer_of($name) $x $y $capacity
  $grid setUsage $layer_of($name) $x $y $usage
  set key "$x $y"
  set dir $dir_of($name)
  if {![info exists use($dir,$key)]} {
    set use($dir,$key) 0
    set cap($dir,$key) 0
  }
  if {![info exists full($key)]} {
    set full($key) {}
  }
  set use($dir,$key) [expr {$use($dir,$key) + $usage}]
  set cap($dir,$key) [expr {$cap($dir,$key) + $capacity}]
  if {$capacity > 0 && $usage >= $capacity} {
    lappend full($key) $name
  }
  if {$usage > $capacity} {
    incr over_layers
    set over_tracks [expr {$over_tracks + $usage - $capacity}]
  }
  incr layer_count
}
close $in

# The worst gcells: the fuller direction first, then the other
set ranked {}
foreach key [array names full] {
  set ratios {}
  foreach dir {H V} {
    if {[info exists cap($dir,$key)] && $cap($dir,$key) > 0} {
      lappend ratios [expr {double($use($dir,$key)) / $cap($dir,$key)}]
    } else {
      lappend ratios 0.0
    }
  }
  lappend ranked [list [tcl::mathfunc::max {*}$ratios] [tcl::mathfunc::min {*}$ratios] $key]
}
# Tcl's sort is stable, so the last key sorted is the first in the order, and the place settles ties
set ranked [lsort -integer -index {2 1} $ranked]
set ranked [lsort -integer -index {2 0} $ranked]
set ranked [lsort -real -decreasing -index 1 $ranked]
set ranked [lsort -real -decreasing -index 0 $ranked]

# The heat map as the GUI draws it, with the die, the macros and their names, and the legend; drawn in the
# GUI because the heat map is filled only there. The GUI draws a box of at least 2 pixels, and where a gcell
# is smaller it shows the worst of a block of gcells, so the picture gives each gcell 2.1 pixels, which makes
# it 900 pixels wide on this die, with a margin on the right for the legend.
set die [$block getDieArea]
if {$grid ne "NULL" && [llength [$grid getGridX]] > 1} {
  set gcell_um [um [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
  set grid_text "[llength [$grid getGridX]] by [llength [$grid getGridY]] gcells"
} else {
  # No gcell grid: the view takes gcells of a micron, and the GUI finds the heat map empty
  set gcell_um 1.0
  set grid_text "no gcell grid"
}
set pixels_per_um [expr {2.1 / $gcell_um}]
set picture_width [expr {int(ceil([um [$die dx]] * $pixels_per_um)) + 12 + 130}]
set gcells_per_box 1
if {$picture_width > 1200} {
  set picture_width 1200
  set pixels_per_um [expr {($picture_width - 142) / [um [$die dx]]}]
  set gcells_per_box [expr {int(ceil(2.0 / ($gcell_um * $pixels_per_um)))}]
}
set area [list [expr {[um [$die xMin]] - 12 / $pixels_per_um}] [expr {[um [$die yMin]] - 12 / $pixels_per_um}] \
  [expr {[um [$die xMax]] + 130 / $pixels_per_um}] [expr {[um [$die yMax]] + 12 / $pixels_per_um}]]
# The die's box in pixels, for the frame that flow/congestion_png.py draws
set scale [expr {$picture_width / ([lindex $area 2] - [lindex $area 0])}]
set die_pixels [format "%.1f,%.1f,%.1f,%.1f" [expr {([um [$die xMin]] - [lindex $area 0]) * $scale}] \
  [expr {([lindex $area 3] - [um [$die yMax]]) * $scale}] [expr {([um [$die xMax]] - [lindex $area 0]) * $scale - 1}] \
  [expr {([lindex $area 3] - [um [$die yMin]]) * $scale - 1}]]
set heatmap_csv $::env(CONGESTION_CSV)
set raw_picture $::env(CONGESTION_RAW)
file delete -force $heatmap_csv $raw_picture $raw_picture.die
set heatmap_error ""
gui::show {
  gui::set_heatmap Routing Direction All
  gui::set_heatmap Routing Layer All
  gui::set_heatmap Routing Type Congestion
  gui::set_heatmap Routing Alpha 255
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  if {[catch {gui::dump_heatmap Routing $heatmap_csv} heatmap_error]} {
    set heatmap_error "the GUI has no data for it ($heatmap_error)"
  } else {
    set heatmap_error ""
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Highlight selected" visible true
    gui::set_display_controls "Misc/Labels" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    foreach inst $macros {
      set box [$inst getBBox]
      gui::add_label [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [short_name $inst] center white 11
      gui::selection_add_inst [$inst getName]
    }
    save_image -area $area -width $picture_width $raw_picture
  }
} false

# An empty heat map, or one of zeros, is no picture of a routed layout
if {$heatmap_error ne ""} {
  fail "the heat map of $source_odb is empty: $heatmap_error; the layout has $grid_text, $layer_count gcell layers\
    with capacity or usage"
}
set csv [open $heatmap_csv]
gets $csv
set cells 0
set hot 0
while {[gets $csv line] >= 0} {
  if {[lindex [split $line ,] 4] > 0} {
    incr hot
  }
  incr cells
}
close $csv
if {$hot == 0} {
  fail "the heat map of $source_odb is empty: $cells gcells, none with usage"
}
if {![file isfile $raw_picture]} {
  fail "openroad wrote no picture to $raw_picture"
}
set out [open $raw_picture.die w]
puts $out $die_pixels
close $out

set nx [llength [$grid getGridX]]
set ny [llength [$grid getGridY]]
set at_full 0
set at_90 0
foreach entry $ranked {
  if {[lindex $entry 0] >= 1.0} {
    incr at_full
  } elseif {[lindex $entry 0] >= 0.9} {
    incr at_90
  }
}
puts "CONGESTION map of $source_odb: $cells gcells ($nx by $ny), usage over capacity of the fuller direction,\
  H = [join $layers_by_dir(H) +], V = [join $layers_by_dir(V) +]"
puts "CONGESTION colour scale (legend at the right): 0% dark blue, 20% blue, 40% cyan to green,\
  60% yellow-green, 80% orange, 100% dark red; die framed in white, macros outlined in yellow and named"
puts "CONGESTION $at_full gcells at 100%, $at_90 at 90 to 100%; tracks of obstructions and supply straps count as used"
if {$gcells_per_box > 1} {
  puts "CONGESTION each box of the picture shows the worst of $gcells_per_box by $gcells_per_box gcells"
}

set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
# A gcell's box in DBU, the last one up to the die's edge, and the macro over its centre or ""
proc gcell_box {x y} {
  global grid_x grid_y die
  set x1 [expr {$x + 1 < [llength $grid_x] ? [lindex $grid_x $x+1] : [$die xMax]}]
  set y1 [expr {$y + 1 < [llength $grid_y] ? [lindex $grid_y $y+1] : [$die yMax]}]
  return [list [lindex $grid_x $x] [lindex $grid_y $y] $x1 $y1]
}
proc gcell_macro {x y} {
  lassign [gcell_box $x $y] x0 y0 x1 y1
  return [macro_at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
proc describe {entry} {
  global use cap full
  lassign $entry worst other key
  lassign $key x y
  lassign [gcell_box $x $y] x0 y0 x1 y1
  set inst [gcell_macro $x $y]
  set where [expr {$inst eq "" ? "over standard cells" : "over [$inst getName]"}]
  foreach dir {H V} {
    set used($dir) [expr {[info exists use($dir,$key)] ? $use($dir,$key) : 0}]
    set tracks($dir) [expr {[info exists cap($dir,$key)] ? $cap($dir,$key) : 0}]
  }
  set text [format "%3.0f%%  H %g/%g, V %g/%g tracks at (%.2f, %.2f) to (%.2f, %.2f) um, gcell %d %d, %s" \
    [expr {100 * $worst}] $used(H) $tracks(H) $used(V) $tracks(V) \
    [um $x0] [um $y0] [um $x1] [um $y1] $x $y $where]
  if {[llength $full($key)]} {
    append text "; full: [join $full($key) {, }]"
  }
  return $text
}
puts "CONGESTION worst gcells, usage/capacity of each direction:"
foreach entry [lrange $ranked 0 4] {
  puts "  [describe $entry]"
}
puts "CONGESTION worst gcells over standard cells:"
set shown 0
foreach entry $ranked {
  if {$shown < 3 && [gcell_macro {*}[lindex $entry 2]] eq ""} {
    puts "  [describe $entry]"
    incr shown
  }
}

# The overflow in the map beside the flow's own figures from its global route log
puts "CONGESTION overflow in the map: $over_tracks tracks over capacity on $over_layers gcell layers"
set log_file $::env(CONGESTION_LOG)
if {[file isfile $log_file]} {
  set log [open $log_file]
  set last_overflow ""
  set total_overflow ""
  set in_report 0
  while {[gets $log line] >= 0} {
    if {[string match "*GRT-9038*" $line]} {
      set last_overflow [string trim [regsub {^\[INFO GRT-9038\] } $line {}]]
    }
    if {[string match "*GRT-0096*" $line]} {
      set in_report 1
    }
    if {$in_report && [regexp {^Total\s.*\s(\d+)\s*$} $line -> total_overflow]} {
      set in_report 0
    }
  }
  close $log
  puts "CONGESTION the flow's log [file tail $log_file]: last GRT-9038 \"$last_overflow\",\
    total overflow of its final congestion report $total_overflow"
} else {
  puts "CONGESTION no flow log at $log_file to compare with"
}
