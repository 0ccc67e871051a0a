# LEF abstract of the final layout

read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Every layer that the block uses is blocked over the whole die, so that the top routes nothing across it
set full $::env(HANDOFF_LEF).full
write_abstract_lef -bloat_occupied_layers $full

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc um {value} {
  return [format %.3f $value]
}

# Clearance of each routing layer
# The obstruction is wide metal, so it takes the largest spacing that the layer's rules ask for any width
# (the wide entry of the spacing table, end of line, end to end, corners and the end-of-line keepout).
set bodies {}
set layer ""
foreach line [split [read_text $::env(HANDOFF_TECH_LEF)] \n] {
  if {$layer eq "" && [regexp {^LAYER (\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^END (\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne ""} {
    dict append bodies $layer "$line\n"
  }
}
set clearance {}
dict for {layer body} $bodies {
  if {![regexp {\mTYPE ROUTING ;} $body]} continue
  set spacings {}
  foreach pattern {{\mSPACING\s+([0-9.]+)} {\mENDTOEND\s+([0-9.]+)} {\mEOLKEEPOUT\s+([0-9.]+)} {\mWIDTH\s+[0-9.]+\s+([0-9.]+)}} {
    foreach {all value} [regexp -all -inline $pattern $body] {
      lappend spacings $value
    }
  }
  if {[llength $spacings]} {
    dict set clearance $layer [tcl::mathfunc::max {*}$spacings]
  }
}

# Signal pins of the abstract
set lef [read_text $full]
if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]} {
  error "$full has no SIZE"
}
set pins {}
set pin ""
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
    set signal 0
  } elseif {$pin ne "" && [regexp {^    USE SIGNAL ;} $line]} {
    set signal 1
  } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set pin_layer $layer
  } elseif {$pin ne "" && $signal && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict lappend pins $pin_layer [list $pin $x0 $y0 $x1 $y1]
  } elseif {$pin ne "" && $line eq "  END $pin"} {
    set pin ""
  }
}

# Pockets
# Each pin gets a pocket of its layer's clearance on every side, which runs on to the die edge nearest the pin,
# so that the top can reach the pin from outside the die on that layer alone.
set pockets {}
dict for {layer shapes} $pins {
  if {![dict exists $clearance $layer]} {
    error "the technology LEF gives no spacing for $layer"
  }
  set space [dict get $clearance $layer]
  puts "handoff_lef: [llength $shapes] pin shapes on $layer, clearance [um $space] um"
  foreach shape $shapes {
    lassign $shape name x0 y0 x1 y1
    set box [list [expr {max(0, $x0 - $space)}] [expr {max(0, $y0 - $space)}] \
      [expr {min($width, $x1 + $space)}] [expr {min($height, $y1 + $space)}]]
    set edges [list 0 $x0 1 $y0 2 [expr {$width - $x1}] 3 [expr {$height - $y1}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    lset box $nearest [expr {$nearest < 2 ? 0 : ($nearest == 2 ? $width : $height)}]
    dict lappend pockets $layer [lmap value $box { um $value }]
  }
}

# The die less the pockets, in columns
proc cover {boxes width height} {
  set edges [list 0 $width]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -real -unique $edges]
  set columns {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set cuts {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend cuts [list $y0 $y1]
      }
    }
    set spans {}
    set bottom 0
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut y0 y1
      if {$y0 > $bottom} {
        lappend spans [list $bottom $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < $height} {
      lappend spans [list $bottom $height]
    }
    # Neighbouring columns with the same spans are joined
    if {[llength $columns] && [lindex $columns end 2] eq $spans} {
      lset columns end 1 $right
    } else {
      lappend columns [list $left $right $spans]
    }
  }
  set rects {}
  foreach column $columns {
    lassign $column left right spans
    foreach span $spans {
      lappend rects [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $rects
}

# Obstructions, rewritten on the layers with pins
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef section]} {
  error "$full has no OBS"
}
set text "\n  OBS\n"
set layers {}
foreach line [split [string range $lef {*}$section] \n] {
  if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    lappend layers $layer
    append text "$line\n"
    if {[dict exists $pockets $layer]} {
      set rects [cover [dict get $pockets $layer] $width $height]
      foreach rect $rects {
        append text "     RECT  [join [lmap value $rect { um $value }]] ;\n"
      }
      puts "handoff_lef: $layer obstruction in [llength $rects] rectangles around [llength [dict get $pockets $layer]] pockets"
    }
  } elseif {[regexp {^\s+RECT } $line] && ![dict exists $pockets $layer]} {
    append text "$line\n"
  }
}
append text "  END\n"
foreach layer [dict keys $pockets] {
  if {$layer ni $layers} {
    error "$full has pins on $layer but no obstruction there"
  }
}

set channel [open $::env(HANDOFF_LEF) w]
puts -nonewline $channel [string replace $lef {*}$section $text]
close $channel
file delete $full
