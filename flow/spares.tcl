# Spare cells for metal-only changes

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group masters and the tie cell
set masters {}
set group_width 0
foreach name $::env(SPARE_GROUP) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 964 "No spare master $name."
  }
  lappend masters $master
  incr group_width [$master getWidth]
}
lassign $::env(SPARE_TIE_CELL) tie_name tie_pin
set tie_master [$db findMaster $tie_name]
if {$tie_master eq "NULL"} {
  utl::error FLW 964 "No spare tie cell $tie_name."
}
incr group_width [$tie_master getWidth]

# Tiles over the core
lassign $::env(SPARE_TILES) columns rows
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($rows)}]

# The rows are already cut round the macros and their keep-outs, so a group
# whose span lies inside one row is clear of them. A tile whose centre falls
# outside every row gets no group.
proc row_at {left right y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $left && $right <= [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

set groups 0
set skipped {}
set count [dict create]
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {round([$core xMin] + ($column + 0.5) * $tile_width)}]
    set centre_y [expr {round([$core yMin] + ($row_index + 0.5) * $tile_height)}]
    set row [row_at [expr {$centre_x - $group_width / 2}] [expr {$centre_x + $group_width / 2}] $centre_y]
    if {$row eq "NULL"} {
      lappend skipped "${column}_$row_index"
      continue
    }

    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set x [expr {$origin_x + round(($centre_x - $group_width / 2 - $origin_x) / double($site)) * $site}]
    set prefix [format "spare_%02d_%d" $column $row_index]

    # Every input of the group is held low by one tie cell. The gates, the
    # tie and its net are dont_touch so that repair leaves them alone. The
    # flops stay free, because the tree builder stops on a dont_touch flop.
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
    set low [odb::dbNet_create $block "${prefix}_low"]
    [$tie findITerm $tie_pin] connect $low
    set members [list $tie]
    set index 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master "${prefix}_$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend members $inst
      dict incr count [$master getName]
      incr index
    }

    foreach inst $members {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $origin_y
      $inst setPlacementStatus PLACED
      if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      incr x [[$inst getMaster] getWidth]
    }
    $low setDoNotTouch 1
    incr groups
  }
}
global_connect

set total [tcl::mathop::+ {*}[dict values $count]]
utl::info FLW 965 [format "Placed %d spare cells in %d groups of %d, one for each tile of %.2f by %.2f um, with %d tie cells." \
  $total $groups [llength $masters] [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $groups]
dict for {name number} $count {
  utl::info FLW 966 [format "  %-24s %4d" $name $number]
}
utl::info FLW 967 "[llength $skipped] tiles have no row at their centre and no group: [join $skipped {, }]"
