# Check of the hand-off views of schio_fhs, run in tclsh

set failures 0

proc check {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc view {name file} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return [file join $::env(HANDOFF_DIR) $file]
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

proc run {} {
  set gds [view HANDOFF_GDS schio_fhs.gds]
  set def [view HANDOFF_DEF schio_fhs.def]
  set netlist [view HANDOFF_NETLIST schio_fhs.v]
  set spef [view HANDOFF_SPEF schio_fhs.spef]
  set lef [view HANDOFF_LEF schio_fhs.lef]
  set pin_table [view HANDOFF_PINS schio_fhs_pins.csv]
  set libraries [dict create ss [view HANDOFF_SS_LIB schio_fhs_ss.lib] ff [view HANDOFF_FF_LIB schio_fhs_ff.lib]]

  # Files
  lassign [read_ends $gds 4] head tail
  check {$head eq "\x00\x06\x00\x02" && $tail eq "\x00\x04\x04\x00"} "GDS $gds has its header and end of library"
  lassign [read_ends $netlist 4096] head tail
  check {[regexp {\nmodule schio_fhs \(} $head] && [regexp {endmodule\s*$} $tail]} "netlist $netlist holds module schio_fhs"
  lassign [read_ends $spef 512] head tail
  check {[regexp {\*DESIGN "schio_fhs"} $head]} "SPEF $spef is of schio_fhs"
  foreach mode {func shift flow} {
    set sdc [view HANDOFF_SDC_[string toupper $mode] schio_fhs_$mode.sdc]
    check {[string length [read_text $sdc]] > 0} "SDC $sdc is there"
  }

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

  # Timing models
  set stream_inputs [dict keys [dict filter $signals script {name direction} {
    expr {[regexp {^(desc|plreq|pldat|mac)_} $name] && $direction eq "input"}
  }]]
  set stream_outputs [dict keys [dict filter $signals script {name direction} {
    expr {[regexp {^(desc|plreq|pldat|mac)_} $name] && $direction eq "output"}
  }]]
  set models {}
  dict for {corner path} $libraries {
    set pins [liberty_pins $path]
    dict set models $corner $pins
    set directions [dict map {name pin} $pins { dict get $pin direction }]
    compare_ports $signals $directions "[string toupper $corner] Liberty pins of $path"

    foreach clock {core_clk cfg_clk air_clk} {
      check {[dict exists $pins $clock] && [dict get $pins $clock clock] eq "true"} \
        "[string toupper $corner] Liberty has the clock pin $clock"
    }

    set unchecked [lmap name $stream_inputs {
      expr {[dict exists $pins $name] && [llength [arcs $pins $name setup_rising core_clk]]
        && [llength [arcs $pins $name hold_rising core_clk]] ? [continue] : $name}
    }]
    check {![llength $unchecked]} \
      "[string toupper $corner] Liberty has setup and hold to core_clk on all [llength $stream_inputs] stream inputs"
    if {[llength $unchecked]} { puts "      without: [lrange $unchecked 0 9]" }

    set untimed [lmap name $stream_outputs {
      expr {[dict exists $pins $name] && [llength [arcs $pins $name rising_edge core_clk]] ? [continue] : $name}
    }]
    check {![llength $untimed]} \
      "[string toupper $corner] Liberty has a core_clk arc on all [llength $stream_outputs] stream outputs"
    if {[llength $untimed]} { puts "      without: [lrange $untimed 0 9]" }

    if {[dict exists $pins desc_tvalid]} {
      puts "INFO  [string toupper $corner] desc_tvalid to core_clk: setup [constraint $path desc_tvalid setup_rising] ps,\
        hold [constraint $path desc_tvalid hold_rising] ps (fastest slews)"
    }
  }

  # Clock-to-output, which tells the corners apart
  set compared 0
  set slower {}
  dict for {name direction} $signals {
    if {$direction ne "output"} continue
    set delays {}
    foreach corner {ss ff} {
      foreach clock {core_clk cfg_clk air_clk} {
        set arcs [arcs [dict get $models $corner] $name rising_edge $clock]
        if {[llength $arcs]} break
      }
      if {![llength $arcs]} break
      dict set delays $corner [tcl::mathfunc::max {*}[lmap arc $arcs { lindex $arc 3 }]]
      dict set delays ${corner}_first [tcl::mathfunc::min {*}[lmap arc $arcs { lindex $arc 2 }]]
    }
    if {[dict size $delays] < 4} continue
    incr compared
    if {[dict get $delays ff_first] >= [dict get $delays ss_first]} { lappend slower $name }
    if {$name eq "mac_tvalid"} {
      puts "INFO  mac_tvalid clock-to-output: SS [dict get $delays ss_first] ps, FF [dict get $delays ff_first] ps\
        (fastest clock slew, least load), SS [dict get $delays ss] ps, FF [dict get $delays ff] ps (largest in the tables)"
    }
  }
  check {$compared > 0 && ![llength $slower]} \
    "FF clock-to-output is below SS on all $compared outputs with a clock arc in both models"
  if {[llength $slower]} { puts "      not below: [lrange $slower 0 9]" }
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
