# Floorplan, scan and spare cell targets of the schio_fhs layout, run in OpenROAD

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc check {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A macro's top edge stands on the M4 pitch, so it may sit up to one pitch
# below the core's north edge
proc flush_north {box core} {
  set pitch [expr {round(0.048 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set gap [expr {[$core yMax] - [$box yMax]}]
  return [expr {$gap >= 0 && $gap < $pitch}]
}

proc setting {name} {
  if {![regexp -line "^(?:override )?export $name\\s*\\??=\\s*(.*)$" $::config_text -> value]} {
    error "no $name in $::config_file"
  }
  return [string trim $value]
}

proc read_layout {def} {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  read_def $def
  return [ord::get_db_block]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# Source of a net through buffers and inverters: a flop, a port or other
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [list flop $inst]
    }
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list logic $inst]
    }
  }
  return [list none ""]
}

proc clock_of {inst} {
  lassign [source_of [[$inst findITerm CLK] getNet]] kind name
  return [expr {$kind eq "port" ? $name : ""}]
}

if {[catch {
  # The two DEF files and the platform come from the environment. A case
  # in tests/cases can replace the settings or the pin table, or edit the
  # placed design through LAYOUT_EDIT.
  set platform $::env(PLATFORM_DIR)
  set config_file [expr {[info exists ::env(LAYOUT_CONFIG)] ? $::env(LAYOUT_CONFIG) : "$root/flow/config.mk"}]
  set pins_file [expr {[info exists ::env(LAYOUT_PINS)] ? $::env(LAYOUT_PINS) : "$root/flow/pins.csv"}]
  set channel [open $config_file]
  set config_text [read $channel]
  close $channel

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28} {
    read_lef $platform/lef/$memory.lef
  }

  # Settings
  check {[setting MAX_ROUTING_LAYER] eq "M7"} "signals end on M7 (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
  check {[setting MIN_ROUTING_LAYER] in {M1 M2}} "signals start on M1 or M2 (MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER])"
  set chain_clocks [setting SCAN_CHAIN_CLOCKS]
  check {[llength $chain_clocks] == 8
    && [llength [lsearch -all -exact $chain_clocks core_clk]] == 6
    && [llength [lsearch -all -exact $chain_clocks cfg_clk]] == 1
    && [llength [lsearch -all -exact $chain_clocks air_clk]] == 1} \
    "eight chains, six on core_clk, one on cfg_clk and one on air_clk (SCAN_CHAIN_CLOCKS $chain_clocks)"
  lassign [setting MACRO_PLACE_HALO] halo_x halo_y
  check {$halo_x >= 1.0 && $halo_y >= 1.0} "macro keep-out of at least 1 um ($halo_x by $halo_y)"

  # Floorplan: 2:1 outline of at most 22,279 um2, 63% utilization at the floorplan
  set block [read_layout $::env(LAYOUT_FLOORPLAN_DEF)]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_ratio [expr {double([$die dx]) / [$die dy]}]
  check {abs($die_ratio - 2.0) < 0.01} [format "die is 2:1 (%.2f by %.2f um)" [um [$die dx]] [um [$die dy]]]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $area / $core_area}]
  check {abs($utilization - 63.0) <= 1.0} [format "floorplan utilization 63%% within 1 point (%.1f%% of %.0f um2)" $utilization $core_area]

  # Placed design
  set block [read_layout $::env(LAYOUT_DEF)]
  if {[info exists ::env(LAYOUT_EDIT)]} {
    source $::env(LAYOUT_EDIT)
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  check {$die_area <= 22279.0} [format "die at most 22,279 um2 (%.0f um2)" $die_area]
  set m4_offset 0
  set m4_pitch 1
  foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M4"} {
      set m4_offset [lindex [$grid getGridY] 0]
      set m4_pitch [expr {[lindex [$grid getGridY] 1] - $m4_offset}]
    }
  }

  set unplaced 0
  set macros {}
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [list [$inst getName] $inst]
    } else {
      lappend cells $inst
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
  puts [format "INFO  placed utilization %.1f%%" [expr {100.0 * $area / $core_area}]]

  # Macros: orientation, position, grid and track
  set by_master [dict create]
  foreach pair [lsort -dictionary -index 0 $macros] {
    set inst [lindex $pair 1]
    dict lappend by_master [[$inst getMaster] getName] $inst
  }
  set banks [expr {[dict exists $by_master fakeram_256x128] ? [dict get $by_master fakeram_256x128] : {}}]
  check {[llength $banks] == 4} "four descriptor banks"
  set orientations {}
  foreach bank $banks {
    lappend orientations [$bank getOrient]
  }
  check {$orientations eq {MY R0 MY R0}} "banks mirrored in pairs MY R0 MY R0 ($orientations)"
  set x0 [um [$core xMin]]
  set bank_boxes {}
  foreach bank $banks {
    set box [$bank getBBox]
    lappend bank_boxes [list [expr {[um [$box xMin]] - $x0}] [expr {[um [$box xMax]] - $x0}]]
    check {[flush_north $box $core]} "[$bank getName] flush with the north edge of the core"
  }
  if {[llength $banks] == 4} {
    set row_start [lindex $bank_boxes 0 0]
    set row_end [lindex $bank_boxes 3 1]
    check {$row_start >= 40.0 && $row_end <= 144.0} [format "bank row between x = 42.6 and 141.5 um of the core (%.2f to %.2f)" $row_start $row_end]
    foreach {left right} {0 1 2 3} {
      set width [expr {[lindex $bank_boxes $right 0] - [lindex $bank_boxes $left 1]}]
      check {$width >= 14.0 && $width <= 18.0} [format "channel between banks %d and %d about 16 um (%.2f)" $left $right $width]
    }
  }
  foreach {master side} {fakeregfile_128x64 west fakeram7_128x64 east fakeram7_64x28 east} {
    set insts [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : {}}]
    check {[llength $insts] == 1} "one $master"
    if {[llength $insts] == 1 && [llength $banks] == 4} {
      set box [[lindex $insts 0] getBBox]
      if {$side eq "west"} {
        set ok [expr {[$box xMax] <= [[[lindex $banks 0] getBBox] xMin] && [flush_north $box $core]}]
      } else {
        set ok [expr {[$box xMin] >= [[[lindex $banks 3] getBBox] xMax]}]
      }
      check {$ok} "$master at the $side end of the bank row"
    }
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set off_grid 0
  set off_track 0
  foreach pair $macros {
    set inst [lindex $pair 1]
    set box [$inst getBBox]
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      incr off_grid
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {($centre - $m4_offset) % $m4_pitch != 0} {
        incr off_track
        puts "      [$iterm getName] of [lindex $pair 0] is off the M4 tracks"
        break
      }
    }
  }
  check {$off_grid == 0} "macros on the manufacturing grid"
  check {$off_track == 0} "macro pins on M4 tracks"

  # Keep-outs: no cell within the halo of a macro
  set halo_dbu_x [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
  set halo_dbu_y [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
  set intruders 0
  foreach pair $macros {
    set box [[lindex $pair 1] getBBox]
    set x_lo [expr {[$box xMin] - $halo_dbu_x}]
    set x_hi [expr {[$box xMax] + $halo_dbu_x}]
    set y_lo [expr {[$box yMin] - $halo_dbu_y}]
    set y_hi [expr {[$box yMax] + $halo_dbu_y}]
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > $x_lo && [$cell xMin] < $x_hi && [$cell yMax] > $y_lo && [$cell yMin] < $y_hi} {
        incr intruders
        if {$intruders <= 5} {
          puts "      [$inst getName] lies in the keep-out of [lindex $pair 0]"
        }
      }
    }
  }
  check {$intruders == 0} "no cell in a macro keep-out ($intruders)"

  # Pins: sides, order and the committed table
  set table [dict create]
  set channel [open $pins_file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} {
      continue
    }
    lassign [split $line ","] port edge layer x y
    dict set table $port [list $edge $layer $x $y]
  }
  close $channel

  set south {}
  set west {}
  set mismatches 0
  set high_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layer ""
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
      }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne "M9"} {
        incr high_pins
        puts "      supply pin $name on $layer"
      }
      continue
    }
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
      incr high_pins
      puts "      signal pin $name on $layer"
    }
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box yMin] == [$die yMin]} {
      set edge south
      lappend south [list $name $cx]
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
      lappend west [list $name $cy]
    } else {
      set edge other
    }
    if {![dict exists $table $name]} {
      incr mismatches
      puts "      $name has no row in the pin table"
      continue
    }
    lassign [dict get $table $name] table_edge table_layer table_x table_y
    set along [expr {$edge eq "south" ? abs($cx - $table_x) : abs($cy - $table_y)}]
    if {$edge ne $table_edge || $layer ne $table_layer || $along > 0.001} {
      incr mismatches
      if {$mismatches <= 5} {
        puts "      $name is on $edge $layer at ($cx, $cy), the table says $table_edge $table_layer at ($table_x, $table_y)"
      }
    }
  }
  check {$mismatches == 0} "pins where the pin table puts them ($mismatches differ)"
  check {$high_pins == 0} "signal pins on M1 to M7, supply pins on M9"

  set south_order {}
  foreach pin [lsort -real -index 1 $south] {
    regexp {^([a-z]+)_} [lindex $pin 0] -> prefix
    if {[lindex $south_order end] ne $prefix} {
      lappend south_order $prefix
    }
  }
  check {$south_order eq {desc plreq pldat mac} && [llength $south] == 410} \
    "south edge holds desc, plreq, pldat and mac from west to east, 410 pins ([llength $south]: $south_order)"
  set others 0
  foreach pin $west {
    if {![regexp {^(axil_|scan_|core_|cfg_|air_)} [lindex $pin 0]]} {
      incr others
    }
  }
  check {$others == 0 && [llength $west] == 130} "west edge holds AXI4-Lite, clocks, resets, frame start and scan, 130 pins ([llength $west])"
  foreach {bus order} {desc_tdata ascending plreq_addr ascending plreq_len ascending
                       pldat_tdata descending mac_tdata descending mac_tkeep descending} {
    set bits {}
    foreach pin [lsort -real -index 1 $south] {
      if {[regexp "^${bus}\\\[(\\d+)\\\]$" [lindex $pin 0] -> bit]} {
        lappend bits $bit
      }
    }
    set expected [lsort -integer [expr {$order eq "ascending" ? "-increasing" : "-decreasing"}] $bits]
    check {[llength $bits] > 0 && $bits eq $expected} "$bus bits $order from west to east"
  }

  # Supply wires above M7 belong to the grid alone
  set signal_high 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in {M8 M9}} {
          incr signal_high
        }
      }
    }
  }
  check {$signal_high == 0} "M8 and M9 carry supply wires only"

  # Spare cells: a whole group in each tile whose centre can hold one, and
  # none elsewhere. The rows are cut round the macros, so a group is placed
  # only where its span lies on one row at the tile's centre.
  lassign [setting SPARE_TILES] columns rows
  set group [setting SPARE_GROUP]
  set group_width [[[ord::get_db] findMaster [lindex [setting SPARE_TIE_CELL] 0]] getWidth]
  foreach name $group {
    set group_width [expr {$group_width + [[[ord::get_db] findMaster $name] getWidth]}]
  }
  set tile_width [expr {[$core dx] / double($columns)}]
  set tile_height [expr {[$core dy] / double($rows)}]
  set expected [dict create]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $tile_width)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $tile_height)}]
      foreach site_row [$block getRows] {
        set box [$site_row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax]
            && [$box xMin] <= $x - $group_width / 2 && $x + $group_width / 2 <= [$box xMax]} {
          dict set expected "${column}_$row" 1
        }
      }
    }
  }

  # Standard cells with a signal pin, so that taps, fill and decap stay out
  set spares [dict create]
  set standard 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr standard
        break
      }
    }
    if {[string match "spare_*" [$inst getName]] && ![string match "TIE*" $master]} {
      dict set spares [$inst getName] $inst
    }
  }
  set groups [dict size $expected]
  set share [expr {100.0 * [dict size $spares] / $standard}]
  check {[dict size $spares] == $groups * [llength $group] && $share >= 0.9 && $share <= 1.1} \
    [format "%d spare cells, %d groups of %d, %.2f%% of %d standard cells (0.9%% to 1.1%%)" \
      [dict size $spares] $groups [llength $group] $share $standard]

  set by_master [dict create]
  set by_tile [dict create]
  foreach inst [dict values $spares] {
    dict lappend by_master [[$inst getMaster] getName] $inst
    set box [$inst getBBox]
    set column [expr {int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile_width)}]
    set row [expr {int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile_height)}]
    dict incr by_tile "${column}_$row"
  }
  set wrong_masters {}
  foreach name [lsort -unique $group] {
    set number [expr {[dict exists $by_master $name] ? [llength [dict get $by_master $name]] : 0}]
    if {$number != $groups * [llength [lsearch -all -exact $group $name]]} {
      lappend wrong_masters "$name $number"
    }
  }
  check {[llength $wrong_masters] == 0 && [dict size $by_master] == [llength [lsort -unique $group]]} \
    "every group holds [join $group {, }] ([expr {[llength $wrong_masters] ? [join $wrong_masters {, }] : "as set"}])"

  set wrong_tiles {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set tile "${column}_$row"
      set number [expr {[dict exists $by_tile $tile] ? [dict get $by_tile $tile] : 0}]
      if {$number != ([dict exists $expected $tile] ? [llength $group] : 0)} {
        lappend wrong_tiles "$tile holds $number"
      }
    }
  }
  check {[llength $wrong_tiles] == 0} \
    "spare groups in $groups of [expr {$columns * $rows}] tiles, none elsewhere ([expr {[llength $wrong_tiles] ? [join [lrange $wrong_tiles 0 5] {, }] : "as expected"}])"

  # Spread: the farthest that a point on a row lies from a spare of each
  # master, sampled on a 2.7 um grid (Manhattan distance)
  set step [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
  set places [dict create]
  dict for {name insts} $by_master {
    dict set places $name [lmap inst $insts {
      set box [$inst getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
  }
  set farthest 0
  set farthest_at ""
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {([$box yMin] - [$core yMin]) % $step != 0} {
      continue
    }
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      foreach name [dict keys $places] {
        set nearest ""
        foreach place [dict get $places $name] {
          set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - [$box yMin])}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest ne "" && $nearest > $farthest} {
          set farthest $nearest
          set farthest_at [format "%s at (%.1f, %.1f)" $name [um $x] [um [$box yMin]]]
        }
      }
    }
  }
  set reach 30.0
  check {[dict size $places] > 0 && [um $farthest] <= $reach} \
    [format "every point on a row within %.0f um of a spare of each master (farthest %.1f um, %s)" $reach [um $farthest] $farthest_at]

  set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set quadrants [dict create south-west 0 south-east 0 north-west 0 north-east 0]
  foreach inst [dict values $spares] {
    lassign [$inst getLocation] x y
    dict incr quadrants "[expr {$y < $core_mid_y ? "south" : "north"}]-[expr {$x < $core_mid_x ? "west" : "east"}]"
  }
  puts "INFO  spare cells by quadrant: [join [lmap {quadrant number} $quadrants {list $quadrant $number}] {, }]"

  # Ties: each input of a spare on the net of a spare tie cell, which holds
  # nothing but spares, and no output in use
  set untied {}
  set used {}
  foreach {name inst} $spares {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin "$name/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        set ties 0
        set others 0
        if {$net ne "NULL"} {
          foreach member [$net getITerms] {
            set owner [$member getInst]
            if {[string match "TIE*" [[$owner getMaster] getName]] && [string match "spare_*" [$owner getName]]} {
              incr ties
            } elseif {![dict exists $spares [$owner getName]]} {
              incr others
            }
          }
        }
        if {$net eq "NULL" || $ties != 1 || $others > 0 || [llength [$net getBTerms]] > 0} {
          lappend untied $pin
        }
      } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend used $pin
      }
    }
  }
  check {[llength $untied] == 0} "every spare input on a spare tie cell ([llength $untied] are not[expr {[llength $untied] ? ": [join [lrange $untied 0 4] {, }]" : ""}])"
  check {[llength $used] == 0} "no spare output in use ([llength $used][expr {[llength $used] ? ": [join [lrange $used 0 4] {, }]" : ""}])"

  # Scan chains. A spare flop whose clock is still on its tie is no flop of
  # the design and stays out of them.
  set scan_flops [dict create]
  set plain_flops {}
  set idle_spares 0
  foreach inst $cells {
    set name [$inst getName]
    if {[is_flop $inst] && [dict exists $spares $name] && "$name/CLK" ni $untied} {
      incr idle_spares
    } elseif {[string match "SDFH*" [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] $inst
    } elseif {[is_flop $inst]} {
      lappend plain_flops $inst
    }
  }

  # Synchronizer stages: data straight from a register on an unrelated
  # clock, and the register that the first stage feeds
  set synchronous {core_clk cfg_clk}
  set first_stages [dict create]
  foreach inst [concat $plain_flops [dict values $scan_flops]] {
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    if {$kind ne "flop"} {
      continue
    }
    set own [clock_of $inst]
    set other [clock_of $source]
    if {$own ne $other && !($own in $synchronous && $other in $synchronous)} {
      dict set first_stages [$inst getName] $other
    }
  }
  set second_stages [dict create]
  foreach inst [concat $plain_flops [dict values $scan_flops]] {
    set net [[$inst findITerm D] getNet]
    set sources [list [source_of $net]]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && ![is_flop $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend sources [source_of [$iterm getNet]]
        }
      }
    }
    foreach pair $sources {
      lassign $pair kind source
      if {$kind eq "flop" && [dict exists $first_stages [$source getName]]} {
        dict set second_stages [$inst getName] 1
      }
    }
  }

  set unexplained 0
  foreach inst $plain_flops {
    set name [$inst getName]
    set asynchronous [expr {[$inst findITerm SETN] ne "NULL" || [$inst findITerm RESETN] ne "NULL"}]
    if {!$asynchronous && ![dict exists $first_stages $name] && ![dict exists $second_stages $name]} {
      incr unexplained
      if {$unexplained <= 5} {
        puts "      $name ([[$inst getMaster] getName]) is neither scanned nor a synchronizer"
      }
    }
  }
  check {$unexplained == 0} "every flop is scanned but synchronizers and reset synchronizers ([llength $plain_flops] not scanned, $idle_spares idle spares left out)"

  set previous [dict create]
  set wrong_enable 0
  foreach {name inst} $scan_flops {
    dict set previous $name [source_of [[$inst findITerm SI] getNet]]
    lassign [source_of [[$inst findITerm SE] getNet]] kind port
    if {$kind ne "port" || $port ne "scan_en"} {
      incr wrong_enable
    }
  }
  check {$wrong_enable == 0} "scan_en reaches every SE ($wrong_enable do not)"

  set in_chain [dict create]
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set problems {}
    set clocks {}
    set length 0
    lassign [source_of [$bterm getNet]] kind node
    set last [expr {$kind eq "flop" ? [$node getName] : ""}]
    while {$kind eq "flop"} {
      set name [$node getName]
      if {![dict exists $scan_flops $name]} {
        lappend problems "$name is no scan flop"
        break
      }
      if {[dict exists $in_chain $name]} {
        lappend problems "$name is reached twice"
        break
      }
      dict set in_chain $name $chain
      incr length
      set clock [clock_of $node]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      if {[dict exists $first_stages $name] || [dict exists $second_stages $name]} {
        lappend problems "$name is a synchronizer stage"
      }
      lassign [dict get $previous $name] kind node
    }
    if {!($kind eq "port" && $node eq "scan_in\[$chain\]")} {
      lappend problems "starts at $kind [expr {$kind eq "flop" ? [$node getName] : $node}]"
    }
    if {[llength $clocks] != 1} {
      lappend problems "crosses clocks $clocks"
    } elseif {$clocks ne [lindex $chain_clocks $chain]} {
      lappend problems "is on $clocks, not [lindex $chain_clocks $chain]"
    }
    if {[dict exists $first_stages $last]} {
      lappend problems "ends on a synchronizer first stage"
    }
    check {[llength $problems] == 0} "chain $chain: $length flops on [join $clocks], scan_in\[$chain\] to scan_out\[$chain\] [join [lrange $problems 0 3] {, }]"
  }
  set loose [expr {[dict size $scan_flops] - [dict size $in_chain]}]
  check {$loose == 0} "every one of [dict size $scan_flops] scan flops is on a chain ($loose are not)"
} message]} {
  puts "FAIL  the check could not run: $message"
  exit 1
}

puts [expr {$failures ? "LAYOUT CHECK FAILED, $failures failures" : "LAYOUT CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
