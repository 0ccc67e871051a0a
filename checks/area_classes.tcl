# Die, core, cell area by class, utilization and routed wire length of one schio_fhs layout, run in OpenROAD
#
# AREA_FLOORPLAN_DEF  the flow's 2_floorplan.def of the layout
# AREA_DEF            its 6_final.def
# AREA_NAME           the label of the layout in what is printed
# PLATFORM_DIR        the ASAP7 platform, for the LEFs
# AREA_EDIT           optional, a Tcl file sourced after the final DEF is read (the cases in tests/cases)
# AREA_RESULTS        optional, a TSV of the figures for checks/area_table.py
#
# Every instance of the final DEF falls in exactly one class, tried in this order:
#   memories      block masters
#   taps          TAPCELL* (the tap rows and the end caps PHY_EDGE_ROW_*)
#   filler        FILLER* and DECAP*, reported but not counted as used area
#   spares        instances named spare_*: their gates, flops and tie cell
#   clock         clock gates ICG*, the instances named clock_offset_*, clock_feed_*, clock_balance_*,
#                 and buffers and inverters on clock nets
#   hold          buffers named hold<N> by the resizer's hold repair
#   flops         DFF*, SDF*, ASYNC_DFF* and the latches DHL*, DLL*
#   tie           TIEHI* and TIELO* outside the spares
#   logic         every other ASAP7 standard cell with a signal pin
# A cell that fits none (a master of another library, or a cell without signal pins that is no tap, filler or
# decap) fails the report, and so does an empty class of memories, taps, flops or logic.

set classes {memories taps filler spares clock hold flops tie logic}
array set class_label {
  memories "memories"
  taps "taps and end caps"
  filler "filler and decap (not used)"
  spares "spares"
  clock "clock tree"
  hold "hold buffers"
  flops "flops"
  tie "tie cells"
  logic "logic"
}
set required {memories taps flops logic}
set used_classes {memories taps spares clock hold flops tie logic}
set standard_classes {spares clock hold flops tie logic}

set failures {}

# A failure is printed after the table
proc fail {what} {
  lappend ::failures $what
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc um2 {value} {
  return [expr {$value / double($::dbu) / $::dbu}]
}

proc area_of {master} {
  return [expr {wide([$master getWidth]) * [$master getHeight]}]
}

proc has_signal_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The class of an instance, or "" if none fits
proc class_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return memories
  }
  set cell [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $cell -> base]} {
    return ""
  }
  set name [$inst getName]
  if {[string match TAPCELL* $base]} {
    return taps
  }
  if {[regexp {^(FILLER|DECAP)} $base]} {
    return filler
  }
  if {![has_signal_pin $master]} {
    return ""
  }
  if {[string match spare_* $name]} {
    return spares
  }
  # Clock tree: the clock gates and the project's own clock buffers by name, CTS's buffers and inverters by a pin on a net of sig type CLOCK
  if {[string match ICG* $base] || [regexp {^clock_(offset|feed|balance)_} $name]
      || ([regexp {^(BUF|INV|CKINV|HB)} $base] && [on_clock_net $inst])} {
    return clock
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    if {[regexp {^(BUF|HB)} $base]} {
      return hold
    }
    lappend ::odd_holds "$name ($cell)"
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $base]} {
    return flops
  }
  if {[regexp {^TIE(HI|LO)} $base]} {
    return tie
  }
  return logic
}

# Reads a DEF into a fresh chip, or returns the reason it could not
proc read_layout {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set def $::env($variable)
  if {![file readable $def]} {
    error "$variable $def can't be read"
  }
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  if {[catch {read_def $def} message]} {
    error "$variable $def can't be read: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [[$block getDieArea] dx] == 0 || [llength [$block getRows]] == 0} {
    error "$variable $def can't be read: no design, die or rows in it"
  }
  if {[llength [$block getInsts]] == 0} {
    error "$variable $def can't be read: no instance in it"
  }
  return $block
}

proc outline {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  return [list [$die dx] [$die dy] [$core dx] [$core dy] [$core xMin] [$core yMin]]
}

# Length of the routed wire of a net in DBU: the distance between the points of each path, vias and patches
# adding none, as a DEF's routes are measured
proc wire_length {wire} {
  if {![info exists ::decoder]} {
    set ::decoder [odb::dbWireDecoder]
  }
  set decoder $::decoder
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  return $length
}

if {[catch {
  set name [expr {[info exists ::env(AREA_NAME)] && $::env(AREA_NAME) ne "" ? $::env(AREA_NAME) : "the layout"}]
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28} {
    read_lef $platform/lef/$memory.lef
  }

  # The floorplan: every instance counts
  set block [read_layout AREA_FLOORPLAN_DEF]
  set dbu [$block getDbUnitsPerMicron]
  set floorplan_design [$block getName]
  set floorplan_outline [outline $block]
  set floorplan_area 0
  set floorplan_count 0
  foreach inst [$block getInsts] {
    set floorplan_area [expr {$floorplan_area + [area_of [$inst getMaster]]}]
    incr floorplan_count
  }

  # The final layout
  set block [read_layout AREA_DEF]
  if {[$block getDbUnitsPerMicron] != $dbu} {
    error "AREA_DEF has [$block getDbUnitsPerMicron] units per micron, the floorplan $dbu"
  }
  if {[info exists ::env(AREA_EDIT)] && $::env(AREA_EDIT) ne ""} {
    source $::env(AREA_EDIT)
  }
  set final_outline [outline $block]
  lassign $final_outline die_w die_h core_w core_h
  if {[$block getName] ne $floorplan_design} {
    fail "the floorplan is of design $floorplan_design, the final layout of [$block getName]"
  }
  if {$floorplan_outline ne $final_outline} {
    fail [format "the floorplan's die and core (%s) are not the final layout's (%s): not its floorplan" \
            [join [lmap v [lrange $floorplan_outline 0 3] {format %.2f [um $v]}] " "] \
            [join [lmap v [lrange $final_outline 0 3] {format %.2f [um $v]}] " "]]
  }

  foreach class $classes {
    set area($class) 0
    set count($class) 0
  }
  set odd_holds {}
  set unclassified {}
  foreach inst [$block getInsts] {
    set class [class_of $inst]
    if {$class eq ""} {
      lappend unclassified "[$inst getName] ([[$inst getMaster] getName])"
      continue
    }
    set area($class) [expr {$area($class) + [area_of [$inst getMaster]]}]
    incr count($class)
  }
  if {[llength $unclassified]} {
    fail [format "%d %s no class: %s" [llength $unclassified] [expr {[llength $unclassified] == 1 ? "cell fits" : "cells fit"}] \
            [join [lrange $unclassified 0 4] {, }]]
  }
  foreach class $required {
    if {$count($class) == 0} {
      fail "no cell of class $class_label($class)"
    }
  }
  if {[llength $odd_holds]} {
    puts "NOTE  named as hold buffers but no buffers, classed by master: [join [lrange $odd_holds 0 4] {, }]"
  }

  set used 0
  foreach class $used_classes {
    set used [expr {$used + $area($class)}]
  }
  set standard 0
  set standard_count 0
  foreach class $standard_classes {
    set standard [expr {$standard + $area($class)}]
    incr standard_count $count($class)
  }

  # Routed wire of every net but the supplies: the signal and clock nets
  set wire 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_wire [$net getWire]
    if {$net_wire eq "NULL"} {
      continue
    }
    incr routed
    incr types([$net getSigType])
    set wire [expr {$wire + [wire_length $net_wire]}]
  }

  set core_um2 [um2 [expr {wide($core_w) * $core_h}]]
  set die_um2 [um2 [expr {wide($die_w) * $die_h}]]
  set rows {}
  lappend rows [list die [format "%.2f x %.2f" [um $die_w] [um $die_h]] $die_um2 {} {}]
  lappend rows [list core [format "%.2f x %.2f" [um $core_w] [um $core_h]] $core_um2 {} {}]
  foreach class $classes {
    lappend rows [list $class $class_label($class) [um2 $area($class)] $count($class) \
                    [expr {100.0 * [um2 $area($class)] / $core_um2}]]
  }
  lappend rows [list standard "standard cells (spares to logic)" [um2 $standard] $standard_count \
                  [expr {100.0 * [um2 $standard] / $core_um2}]]
  set floorplan_pct [expr {100.0 * $floorplan_area / ($core_w * double($core_h))}]
  set end_pct [expr {100.0 * $used / ($core_w * double($core_h))}]

  puts "INFO  area classes of $name: $::env(AREA_DEF), floorplan $::env(AREA_FLOORPLAN_DEF)"
  puts [format "      %-34s %12s %8s %8s" figure um2 cells "of core"]
  foreach row $rows {
    lassign $row key label value cells share
    if {$key in {die core}} {
      set label "$key $label um"
      puts [format "      %-34s %12.1f" $label $value]
    } else {
      puts [format "      %-34s %12.1f %8d %7.2f%%" $label $value $cells $share]
    }
  }
  puts [format "      %-34s %11.2f%%   of %d instances, %.1f um2" "utilization at the floorplan" $floorplan_pct \
          $floorplan_count [um2 $floorplan_area]]
  puts [format "      %-34s %11.2f%%   of all but filler and decap, %.1f um2" "utilization at the end" $end_pct [um2 $used]]
  puts [format "      %-34s %12.1f um of %d routed nets (%s)" "signal wire length" [um $wire] $routed \
          [join [lmap {type number} [array get types] {format "%d %s" $number [string tolower $type]}] ", "]]
  if {$routed == 0} {
    fail "no routed signal net in $::env(AREA_DEF)"
  }

  # The figures for the side-by-side table, of a layout that passed only
  if {[info exists ::env(AREA_RESULTS)] && $::env(AREA_RESULTS) ne "" && ![llength $failures]} {
    set channel [open $::env(AREA_RESULTS) w]
    puts $channel [join {key label um2 cells} "\t"]
    puts $channel [join [list name $name "" ""] "\t"]
    puts $channel [join [list def $::env(AREA_DEF) "" ""] "\t"]
    puts $channel [join [list floorplan_def $::env(AREA_FLOORPLAN_DEF) "" ""] "\t"]
    foreach row $rows {
      lassign $row key label value cells
      puts $channel [join [list $key $label [format %.1f $value] $cells] "\t"]
    }
    puts $channel [join [list util_floorplan_pct "" [format %.2f $floorplan_pct] $floorplan_count] "\t"]
    puts $channel [join [list util_end_pct "" [format %.2f $end_pct] ""] "\t"]
    puts $channel [join [list wire_um "" [format %.1f [um $wire]] $routed] "\t"]
    close $channel
  }
} message]} {
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  puts "FAIL  the area report of [expr {[info exists name] ? $name : {the layout}}] could not run: $message"
  exit 1
}

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  puts "AREA CLASSES FAILED, [llength $failures] [expr {[llength $failures] == 1 ? "failure" : "failures"}]"
  exit 1
}
puts "PASS  area classes of $name"
exit 0
