# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macros_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 911 "Expected $count instances of $master, found [llength $found]."
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

# Each macro stands with its top edge on the 0.048 um M4 pitch, so that
# the pins on its left edge meet M4 tracks
proc on_m4_pitch {value} {
  return [format %.3f [expr {floor($value / 0.048 + 1e-6) * 0.048}]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 912 [format "%-48s %-20s %s  x %.3f to %.3f  y %.3f to %.3f" \
    [$inst getName] [[$inst getMaster] getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Descriptor banks along the north edge, mirrored in pairs so that each
# pair's pins face a 16 um channel for its address mux and data registers.
# Banks 1 and 2 abut on their pinless edges.
# The row starts 5.376 um (112 vertical tracks) west of where the larger
# die had it, so each macro keeps its place against the M3 and M5 tracks. A
# shift of 5.4 um left the list table's pins half a track off, and the
# router could not reach them cleanly.
set banks [macros_of fakeram_256x128 4]
set bank_row_x 42.624
set channel 16.0
set orientations {MY R0 MY R0}
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

set x [expr {$core_x0 + $bank_row_x}]
for {set i 0} {$i < 4} {incr i} {
  set bank [lindex $banks $i]
  place $bank [format %.3f $x] [on_m4_pitch [expr {$core_y1 - [height_of $bank]}]] [lindex $orientations $i]
  set x [expr {$x + [width_of $bank] + ($i % 2 == 0 ? $channel : 0.0)}]
}

# List table at the west end of the row, pins facing the intake logic
set list_mem [lindex [macros_of fakeregfile_128x64 1] 0]
set list_x [expr {$core_x0 + $bank_row_x - $halo - [width_of $list_mem]}]
place $list_mem [format %.3f $list_x] [on_m4_pitch [expr {$core_y1 - [height_of $list_mem]}]] R0

# Counter memory at the east end of the row and the header memory under
# it, pins facing east towards the counter and builder logic
set count_mem [lindex [macros_of fakeram7_128x64 1] 0]
set header_mem [lindex [macros_of fakeram7_64x28 1] 0]
set east_x [format %.3f [expr {$core_x0 + 144.624}]]
set count_y [on_m4_pitch [expr {$core_y1 - [height_of $count_mem]}]]
place $count_mem $east_x $count_y MY
place $header_mem $east_x [on_m4_pitch [expr {$count_y - $halo - [height_of $header_mem]}]] MY

# Routing street under the bank row. The read data of banks 0 and 1 reach
# the bank mux under banks 1 and 2, which abut, and pile up on M2 and M4
# right below the row, where global routing ran one track short at the
# corner of bank 2 by the east channel. Cells are kept out of a strip
# below the keep-out, so that its tracks carry the bus alone.
# The strip ends on the last row that the keep-out leaves whole, because
# the row cut by the keep-out has end caps. It is soft, since the taps of
# its rows stand in it.
set street 2.16
set first_bank [[lindex $banks 0] getBBox]
set last_bank [[lindex $banks 3] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [$core yMin]
set street_top [expr {$core_y0 + (([$first_bank yMin] - round($halo * $dbu) - $core_y0) / $row_height) * $row_height}]
set street_box [odb::dbBlockage_create $block [$first_bank xMin] [expr {$street_top - round($street * $dbu)}] \
  [$last_bank xMax] $street_top]
$street_box setSoft
utl::info FLW 913 [format "Routing street under the bank row: x %.3f to %.3f, y %.3f to %.3f" \
  [expr {[$first_bank xMin] / double($dbu)}] [expr {[$last_bank xMax] / double($dbu)}] \
  [expr {($street_top - round($street * $dbu)) / double($dbu)}] [expr {$street_top / double($dbu)}]]
