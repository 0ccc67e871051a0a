# Check of the hand-off views of schio_fhs, run in tclsh

package require json

set failures 0

proc check {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc view {name file {folder HANDOFF_DIR}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return [file join $::env($folder) $file]
}

proc read_text {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# First and last words of a file, without reading all of it
proc read_ends {path size} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  set channel [open $path rb]
  set head [read $channel $size]
  seek $channel [expr {max(0, [file size $path] - $size)}]
  set tail [read $channel]
  close $channel
  return [list $head $tail]
}

# Ports of the DEF as {name direction}, supply pins included
proc def_ports {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  set channel [open $path r]
  set ports {}
  set section ""
  set design ""
  set ended 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^DESIGN (\S+)} $line -> name]} {
      set design $name
    } elseif {[regexp {^PINS } $line]} {
      set section pins
    } elseif {$line eq "END PINS"} {
      set section ""
    } elseif {$line eq "END DESIGN"} {
      set ended 1
    } elseif {$section eq "pins" && [regexp {^\s+- (\S+) .*\+ DIRECTION (\S+)} $line -> name direction]} {
      dict set ports [string map {\\ {}} $name] [string tolower $direction]
    }
  }
  close $channel
  if {$design ne "schio_fhs" || !$ended || ![dict size $ports]} {
    error "$path is no complete DEF of schio_fhs"
  }
  return $ports
}

proc lef_pins {path} {
  set text [read_text $path]
  if {![regexp {MACRO schio_fhs\n} $text] || ![regexp {END schio_fhs\s+END LIBRARY\s*$} $text]} {
    error "$path is no complete LEF of schio_fhs"
  }
  set pins {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin $name
      dict set pins $pin ""
    } elseif {$pin ne "" && [regexp {^    DIRECTION (\S+) ;} $line -> direction]} {
      dict set pins $pin [string tolower $direction]
    } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
      if {[dict get $pins $pin] eq ""} { error "$path: pin $pin has no direction" }
      set pin ""
    }
  }
  return $pins
}

# Pins of the Liberty cell as {name {direction D clock C timing {{type related first largest} ...}}}
proc liberty_pins {path} {
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text { } text

  set token {([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*([^;{}]*);|([A-Za-z_]\w*)\s*\(([^()]*)\)\s*;}
  set rest [regsub -all $token $text {}]
  if {[string trim $rest] ne ""} {
    error "$path holds text that is no Liberty: [string range [string trim $rest] 0 60]"
  }

  set stack {}
  set cell ""
  set pins {}
  foreach {match group arguments name value complex values} [regexp -all -inline $token $text] {
    if {$group ne ""} {
      set argument [string trim $arguments " \""]
      lappend stack $group
      switch -- $group {
        cell { set cell $argument }
        bus { set bus_direction "" }
        pin {
          set pin $argument
          dict set pins $pin {direction "" clock false timing {}}
          if {[lsearch $stack bus] >= 0} { dict set pins $pin direction $bus_direction }
        }
        timing { set arc {type "" related "" first "" largest ""} }
      }
    } elseif {$match eq "\}"} {
      if {![llength $stack]} {
        error "$path has an unmatched brace"
      }
      if {[lindex $stack end] eq "timing"} {
        dict with pins $pin { lappend timing [dict values $arc] }
      }
      set stack [lrange $stack 0 end-1]
    } elseif {$name ne ""} {
      set value [string trim $value " \""]
      switch -- [lindex $stack end]/$name {
        bus/direction { set bus_direction $value }
        pin/direction { dict set pins $pin direction $value }
        pin/clock { dict set pins $pin clock $value }
        timing/timing_type { dict set arc type $value }
        timing/related_pin { dict set arc related $value }
      }
    } elseif {$complex eq "values" && [lindex $stack end] in {cell_rise cell_fall}} {
      set numbers [regexp -all -inline {[-0-9.eE+]+} $values]
      if {[dict get $arc first] eq ""} { dict set arc first [lindex $numbers 0] }
      set largest [tcl::mathfunc::max {*}$numbers]
      if {[dict get $arc largest] ne ""} { set largest [expr {max($largest, [dict get $arc largest])}] }
      dict set arc largest $largest
    }
  }
  if {[llength $stack] || $cell ne "schio_fhs"} {
    error "$path is no complete Liberty of schio_fhs"
  }
  return $pins
}

proc arcs {pins pin type related} {
  set found {}
  foreach arc [dict get $pins $pin timing] {
    lassign $arc arc_type arc_related
    if {$arc_type eq $type && $arc_related eq $related} { lappend found $arc }
  }
  return $found
}

proc constraint {path pin type} {
  set text [read_text $path]
  set at [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : $type;" $text $at]
  regexp -start $at {values\("([-0-9.]+)} $text -> value
  return $value
}

proc compare_ports {expected found what} {
  set missing [lmap name [dict keys $expected] { expr {[dict exists $found $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $found] { expr {[dict exists $expected $name] ? [continue] : $name} }]
  set turned [lmap name [dict keys $expected] {
    expr {[dict exists $found $name] && [dict get $found $name] ne [dict get $expected $name] ? $name : [continue]}
  }]
  check {![llength $missing] && ![llength $extra] && ![llength $turned]} \
    "$what equal the DEF's [dict size $expected] ports in name and direction"
  foreach {label names} [list missing $missing extra $extra "other direction" $turned] {
    if {[llength $names]} { puts "      $label: [lrange $names 0 9]" }
  }
}

# Die size, signal pin shapes and obstructions of a LEF abstract, the shapes as {layer {{name x0 y0 x1 y1} ...}}
proc lef_shapes {path} {
  set text [read_text $path]
  if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "$path has no SIZE"
  }
  set pins {}
  set obstructions {}
  set pin ""
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set pin $name
      set section pin
      set signal 0
    } elseif {$section eq "pin" && $line eq "  END $pin"} {
      set section ""
    } elseif {$line eq "  OBS"} {
      set section obs
    } elseif {$section eq "obs" && $line eq "  END"} {
      set section ""
    } elseif {$section eq "pin" && [regexp {^    USE SIGNAL ;} $line]} {
      set signal 1
    } elseif {$section ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set shape_layer $layer
    } elseif {$section ne "" && [regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {![info exists shape_layer]} { error "$path: a RECT without a LAYER" }
      if {$section eq "obs"} {
        dict lappend obstructions $shape_layer [list OBS $x0 $y0 $x1 $y1]
      } elseif {$signal} {
        dict lappend pins $shape_layer [list $pin $x0 $y0 $x1 $y1]
      }
    }
  }
  return [list $width $height $pins $obstructions]
}

# Largest spacing that each routing layer of the technology LEF asks for, as the obstruction is wide metal
proc layer_clearances {path} {
  set bodies {}
  set layer ""
  foreach line [split [read_text $path] \n] {
    if {$layer eq "" && [regexp {^LAYER (\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^END (\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne ""} {
      dict append bodies $layer "$line\n"
    }
  }
  set clearances {}
  dict for {layer body} $bodies {
    if {![regexp {\mTYPE ROUTING ;} $body]} continue
    set spacings {}
    foreach pattern {{\mSPACING\s+([0-9.]+)} {\mENDTOEND\s+([0-9.]+)} {\mEOLKEEPOUT\s+([0-9.]+)} {\mWIDTH\s+[0-9.]+\s+([0-9.]+)}} {
      foreach {all value} [regexp -all -inline $pattern $body] { lappend spacings $value }
    }
    if {[llength $spacings]} { dict set clearances $layer [tcl::mathfunc::max {*}$spacings] }
  }
  if {![dict size $clearances]} { error "$path gives no spacing for any routing layer" }
  return $clearances
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-6 && min($ay1, $by1) - max($ay0, $by0) > 1e-6}
}

# Slack of each endpoint as {side,endpoint {startpoint slack}} in ps, the worst where an endpoint repeats
proc own_slacks {path} {
  set slacks {}
  foreach line [split [string trim [read_text $path]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
      error "$path: unreadable line '$line'"
    }
    lassign $fields side endpoint startpoint slack
    set key $side,$endpoint
    if {![dict exists $slacks $key] || $slack < [lindex [dict get $slacks $key] 1]} {
      dict set slacks $key [list $startpoint $slack]
    }
  }
  return $slacks
}

# The same from the timing facts of a sign-off run, whose slacks are in ns
proc signoff_slacks {path} {
  set slacks {}
  foreach line [split [string trim [read_text $path]] \n] {
    if {![string match "slack\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      error "$path: unreadable slack line '$line'"
    }
    lassign $fields tag side kind output slack endpoint startpoint
    set slack [expr {$slack * 1000.0}]
    set key $side,$endpoint
    if {![dict exists $slacks $key] || $slack < [lindex [dict get $slacks $key] 1]} {
      dict set slacks $key [list $startpoint $slack]
    }
  }
  if {![dict size $slacks]} { error "$path holds no slack" }
  return $slacks
}

proc port_group {name} {
  if {[regexp {^(desc|plreq|pldat|mac|axil|scan)_} $name -> group]} { return $group }
  if {[string match *_rst_n $name]} { return resets }
  return $name
}

proc signed {value} {
  format %+.3f $value
}

proc run {} {
  set gds [view HANDOFF_GDS schio_fhs.gds]
  set def [view HANDOFF_DEF schio_fhs.def]
  set netlist [view HANDOFF_NETLIST schio_fhs.v]
  set spef [view HANDOFF_SPEF schio_fhs.spef]
  set lef [view HANDOFF_LEF schio_fhs.lef]
  set pin_table [view HANDOFF_PINS schio_fhs_pins.csv]
  set views {func_ss func_tt func_ff shift_ss shift_tt shift_ff}
  set libraries [dict create]
  set constraints [dict create]
  set slack_files [dict create]
  foreach name $views {
    dict set libraries $name [view HANDOFF_[string toupper $name]_LIB schio_fhs_$name.lib]
    dict set constraints $name [view HANDOFF_[string toupper $name]_SDC schio_fhs_$name.sdc]
    dict set slack_files $name [view HANDOFF_[string toupper $name]_SLACKS $name.tsv HANDOFF_TIMING]
  }
  set signoff $::env(HANDOFF_SIGNOFF)
  set tolerance $::env(HANDOFF_TOLERANCE_PS)

  # Files
  lassign [read_ends $gds 4] head tail
  check {$head eq "\x00\x06\x00\x02" && $tail eq "\x00\x04\x04\x00"} "GDS $gds has its header and end of library"
  lassign [read_ends $netlist 4096] head tail
  check {[regexp {\nmodule schio_fhs \(} $head] && [regexp {endmodule\s*$} $tail]} "netlist $netlist holds module schio_fhs"
  lassign [read_ends $spef 512] head tail
  check {[regexp {\*DESIGN "schio_fhs"} $head]} "SPEF $spef is of schio_fhs"

  # Ports
  set ports [def_ports $def]
  set signals [dict filter $ports script {name direction} { expr {$name ni {VDD VSS}} }]
  check {[dict get $ports VDD] eq "inout" && [dict get $ports VSS] eq "inout"} "DEF $def has the supply pins VDD and VSS"
  compare_ports $ports [lef_pins $lef] "LEF pins of $lef"

  set rows [lrange [split [string trim [read_text $pin_table]] \n] 2 end]
  set table [dict create]
  foreach row $rows {
    set port [lindex [split $row ,] 0]
    dict set table $port [expr {[dict exists $signals $port] ? [dict get $signals $port] : "none"}]
  }
  compare_ports $signals $table "rows of the pin table $pin_table"

  # Pin access
  # Each signal pin, and the way from it to the nearest die edge, must keep the clearance of its layer from
  # every obstruction on that layer. The keep-out is rectangular, so corners are held to the clearance as well.
  if {![regexp {TECH_LEF='([^']+)'} [read_text $::env(HANDOFF_FLOW_FILES)] -> tech_lef]} {
    error "$::env(HANDOFF_FLOW_FILES) names no technology LEF"
  }
  set clearances [layer_clearances $tech_lef]
  lassign [lef_shapes $lef] width height pins obstructions
  set covered {}
  set crowded {}
  set count 0
  dict for {layer shapes} $pins {
    if {![dict exists $clearances $layer]} { error "the technology LEF gives no spacing for the pin layer $layer" }
    set space [dict get $clearances $layer]
    set blocks [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    foreach shape $shapes {
      lassign $shape name x0 y0 x1 y1
      incr count
      set edges [list 0 $x0 1 $y0 2 [expr {$width - $x1}] 3 [expr {$height - $y1}]]
      set nearest [lindex [lsort -real -stride 2 -index 1 $edges] 0]
      set way [list $x0 $y0 $x1 $y1]
      lset way $nearest [expr {$nearest < 2 ? 0 : ($nearest == 2 ? $width : $height)}]
      lassign $way wx0 wy0 wx1 wy1
      set keepout [list [expr {$wx0 - $space}] [expr {$wy0 - $space}] [expr {$wx1 + $space}] [expr {$wy1 + $space}]]
      foreach block $blocks {
        set box [lrange $block 1 end]
        if {[overlap $box [lrange $shape 1 end]]} {
          lappend covered "$name ($layer)"
          break
        } elseif {[overlap $box $keepout]} {
          lappend crowded "$name ($layer)"
          break
        }
      }
    }
  }
  set summary [join [lmap {layer space} $clearances { expr {[dict exists $pins $layer] ? "[format %.3f $space] um on $layer" : [continue]} }] ", "]
  check {$count > 0 && ![llength $covered] && ![llength $crowded]} \
    "LEF pin access: all $count signal pin shapes and their way to the die edge clear of the obstruction by $summary"
  if {[llength $covered]} { puts "      covered: [join [lrange $covered 0 9] {, }]" }
  if {[llength $crowded]} { puts "      closer than the clearance: [join [lrange $crowded 0 9] {, }]" }

  # Constraints
  # Each file is read alone in a session without the helper (checks/handoff_timing.tcl). Here its slack at every
  # endpoint is set against that of the sign-off run on the same layout.
  set report [::json::json2dict [read_text [file join $signoff report.json]]]
  # The run names each DEF by its path from the project, the frozen check's start too, so the key that ends
  # the layout's own path is the one judged
  set judged [dict filter [dict get $report inputs] script {key digest} {string match */$key $::env(HANDOFF_LAYOUT_DEF)}]
  set digest [lindex [exec sha256sum $def] 0]
  check {[dict size $judged] == 1 && [lindex [dict values $judged] 0] eq $digest} \
    "sign-off run $signoff ([dict get $report verdict]) judged this DEF ([string range $digest 0 11])"

  foreach name $views {
    lassign [split $name _] mode corner
    set label "$mode [string toupper $corner]"
    set sdc [dict get $constraints $name]
    set text [read_text $sdc]
    check {[regexp {^# [^\n]*\n# Generated by flow/handoff_sdc.tcl } $text]} "SDC $sdc says that it is generated, and by what"

    set own [own_slacks [dict get $slack_files $name]]
    set theirs [signoff_slacks [file join $signoff timing $mode [string toupper $corner] sta.tsv]]
    set missing [lmap key [dict keys $theirs] { expr {[dict exists $own $key] ? [continue] : $key} }]
    set extra [lmap key [dict keys $own] { expr {[dict exists $theirs $key] ? [continue] : $key} }]
    check {![llength $missing] && ![llength $extra]} \
      "$label: the same [dict size $theirs] endpoints timed under $sdc as in sign-off"
    if {[llength $missing]} { puts "      not timed here: [lrange $missing 0 9]" }
    if {[llength $extra]} { puts "      not timed in sign-off: [lrange $extra 0 9]" }

    set worst {}
    foreach class {port other} {
      dict set largest $class 0.0
      dict set counts $class 0
      dict set apart $class {}
    }
    dict for {key value} $theirs {
      if {![dict exists $own $key]} continue
      lassign $value startpoint slack
      lassign [dict get $own $key] own_startpoint own_slack
      lassign [split $key ,] side endpoint
      set group ""
      if {[dict exists $signals $endpoint]} {
        set group [port_group $endpoint]
      } elseif {[dict exists $signals $startpoint] && [dict get $signals $startpoint] eq "input"} {
        set group [port_group $startpoint]
      }
      set class [expr {$group eq "" ? "other" : "port"}]
      set difference [expr {abs($own_slack - $slack)}]
      dict incr counts $class
      dict set largest $class [expr {max([dict get $largest $class], $difference)}]
      if {$difference > $tolerance} {
        dict lappend apart $class "$side $endpoint from $startpoint: [signed $own_slack] against [signed $slack]"
      }
      if {$group ne ""} {
        set slot $group,$side
        if {![dict exists $worst $slot] || $slack < [lindex [dict get $worst $slot] 1]} {
          dict set worst $slot [list $own_slack $slack]
        }
      }
    }
    foreach class {port other} text {"port-path endpoints" "other endpoints"} {
      check {[dict get $counts $class] > 0 && ![llength [dict get $apart $class]]} \
        "$label: slack of all [dict get $counts $class] $text within $tolerance ps of sign-off's\
        (largest difference [format %.4f [dict get $largest $class]] ps)"
      foreach line [lrange [dict get $apart $class] 0 9] { puts "      $line ps" }
    }
    foreach group [lsort -unique [lmap slot [dict keys $worst] { lindex [split $slot ,] 0 }]] {
      set figures {}
      foreach side {max min} check {setup hold} {
        if {[dict exists $worst $group,$side]} {
          lassign [dict get $worst $group,$side] own_slack slack
          lappend figures "$check [signed $own_slack] ([signed $slack])"
        }
      }
      puts [format "INFO  %-9s %-16s %s ps, here (sign-off)" $label $group [join $figures ", "]]
    }
  }

  # Timing models
  set stream_inputs [dict keys [dict filter $signals script {name direction} {
    expr {[regexp {^(desc|plreq|pldat|mac)_} $name] && $direction eq "input"}
  }]]
  set stream_outputs [dict keys [dict filter $signals script {name direction} {
    expr {[regexp {^(desc|plreq|pldat|mac)_} $name] && $direction eq "output"}
  }]]
  set models {}
  dict for {name path} $libraries {
    lassign [split $name _] mode corner
    set label "$mode [string toupper $corner]"
    set pins [liberty_pins $path]
    dict set models $name $pins
    set directions [dict map {pin_name pin} $pins { dict get $pin direction }]
    compare_ports $signals $directions "$label Liberty pins of $path"

    foreach clock {core_clk cfg_clk air_clk} {
      check {[dict exists $pins $clock] && [dict get $pins $clock clock] eq "true"} "$label Liberty has the clock pin $clock"
    }

    set unchecked [lmap pin_name $stream_inputs {
      expr {[dict exists $pins $pin_name] && [llength [arcs $pins $pin_name setup_rising core_clk]]
        && [llength [arcs $pins $pin_name hold_rising core_clk]] ? [continue] : $pin_name}
    }]
    check {![llength $unchecked]} "$label Liberty has setup and hold to core_clk on all [llength $stream_inputs] stream inputs"
    if {[llength $unchecked]} { puts "      without: [lrange $unchecked 0 9]" }

    set untimed [lmap pin_name $stream_outputs {
      expr {[dict exists $pins $pin_name] && [llength [arcs $pins $pin_name rising_edge core_clk]] ? [continue] : $pin_name}
    }]
    check {![llength $untimed]} "$label Liberty has a core_clk arc on all [llength $stream_outputs] stream outputs"
    if {[llength $untimed]} { puts "      without: [lrange $untimed 0 9]" }

    # Each chain's ends against the clock pin of its chain
    set unchained {}
    for {set chain 0} {$chain < 8} {incr chain} {
      set clock [expr {$chain < 6 ? "core_clk" : ($chain == 6 ? "cfg_clk" : "air_clk")}]
      if {![dict exists $pins scan_in\[$chain\]] || ![llength [arcs $pins scan_in\[$chain\] setup_rising $clock]]
          || ![llength [arcs $pins scan_in\[$chain\] hold_rising $clock]]} {
        lappend unchained "scan_in\[$chain\]"
      }
      if {![dict exists $pins scan_out\[$chain\]] || ![llength [arcs $pins scan_out\[$chain\] rising_edge $clock]]} {
        lappend unchained "scan_out\[$chain\]"
      }
    }
    check {![llength $unchained]} "$label Liberty times each scan chain's ends against the clock pin of its chain"
    if {[llength $unchained]} { puts "      without: [lrange $unchained 0 9]" }

    if {[dict exists $pins desc_tvalid]} {
      puts "INFO  $label desc_tvalid to core_clk: setup [constraint $path desc_tvalid setup_rising] ps,\
        hold [constraint $path desc_tvalid hold_rising] ps (fastest slews)"
    }
  }

  # Clock-to-output, which tells the corners apart
  set corners {ss tt ff}
  foreach mode {func shift} {
    set compared 0
    set slower {tt {} ff {}}
    dict for {pin_name direction} $signals {
      if {$direction ne "output"} continue
      set delays {}
      foreach corner $corners {
        foreach clock {core_clk cfg_clk air_clk} {
          set found [arcs [dict get $models ${mode}_$corner] $pin_name rising_edge $clock]
          if {[llength $found]} break
        }
        if {![llength $found]} break
        dict set delays $corner [tcl::mathfunc::max {*}[lmap arc $found { lindex $arc 3 }]]
        dict set delays ${corner}_first [tcl::mathfunc::min {*}[lmap arc $found { lindex $arc 2 }]]
      }
      if {[dict size $delays] < 6} continue
      incr compared
      foreach faster {tt ff} slower_corner {ss tt} {
        if {[dict get $delays ${faster}_first] >= [dict get $delays ${slower_corner}_first]} { dict lappend slower $faster $pin_name }
      }
      if {$pin_name eq "mac_tvalid"} {
        puts "INFO  $mode mac_tvalid clock-to-output: SS [dict get $delays ss_first] ps, TT [dict get $delays tt_first] ps,\
          FF [dict get $delays ff_first] ps (fastest clock slew, least load), SS [dict get $delays ss] ps,\
          TT [dict get $delays tt] ps, FF [dict get $delays ff] ps (largest in the tables)"
      }
    }
    foreach faster {FF TT} slower_corner {TT SS} {
      set pins [dict get $slower [string tolower $faster]]
      check {$compared > 0 && ![llength $pins]} \
        "$mode $faster clock-to-output is below $slower_corner on all $compared outputs with a clock arc in all three models"
      if {[llength $pins]} { puts "      not below: [lrange $pins 0 9]" }
    }
  }
}

if {[catch run message]} {
  puts "FAIL  could not read the views: $message"
  exit 1
}
if {$failures} {
  puts "HANDOFF CHECK FAILED"
  exit 1
}
puts "HANDOFF CHECK PASSED"
