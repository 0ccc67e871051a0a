# The layout and its gcell usage for the congestion picture, run by the flow's layout tool
#
# The open OpenROAD can't read the flow's database (a newer schema), so the layout tool writes the layout as
# DEF and, for each
# signal layer, the capacity and usage in tracks of each gcell, as the flow's global route left them in the
# database. flow/congestion_picture.tcl draws both. A database without global routing gives a grid file with
# no gcells, which the picture script rejects as an empty heat map.

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set odb_file $::env(CONGESTION_ODB)
if {![file isfile $odb_file]} {
  fail "no database at $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
write_def $::env(CONGESTION_DEF)

# Signal layers, as LOW-HIGH
lassign [split $::env(CONGESTION_LAYERS) -] low high
foreach name [list $low $high] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    fail "$name is no routing layer"
  }
}
set layers {}
for {set level [[$tech findLayer $low] getRoutingLevel]} {$level <= [[$tech findLayer $high] getRoutingLevel]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}

set out [open $::env(CONGESTION_GRID) w]
puts $out "# gcell capacity and usage in tracks of $odb_file"
set grid [$block getGCellGrid]
set gcells 0
if {$grid eq "NULL"} {
  puts "INFO $odb_file has no gcell grid"
} else {
  set nx [llength [$grid getGridX]]
  set ny [llength [$grid getGridY]]
  puts $out "# grid $nx $ny"
  foreach layer $layers {
    set name [$layer getName]
    for {set x 0} {$x < $nx} {incr x} {
      for {set y 0} {$y < $ny} {incr y} {
        set capacity [$grid getCapacity $layer $x $y]
        set usage [$grid getUsage $layer $x $y]
        if {$capacity != 0 || $usage != 0} {
          puts $out "$name $x $y $capacity $usage"
          incr gcells
        }
      }
    }
  }
}
close $out
puts "INFO $gcells gcell layers with capacity or usage on [join [lmap layer $layers {$layer getName}] {, }]"
