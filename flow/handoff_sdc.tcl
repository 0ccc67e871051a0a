# Stand-alone constraints of one mode and corner, with the clock arrivals of the routed layout written in

# Sign-off's parasitics fit only the DEF that it judged, and a SPEF of another layout is read with warnings alone
package require json
set channel [open $::env(HANDOFF_SIGNOFF_REPORT) r]
set report [json::json2dict [read $channel]]
close $channel
# The run names each DEF that it read by its path from the project, the start of an ECO or of the frozen
# check too, which may lie in a folder of the same name. The key that ends the layout's own path is the one judged.
set judged [dict values [dict filter [dict get $report inputs] script {key digest} {string match */$key $::env(HANDOFF_DEF)}]]
if {$judged ne [list [lindex [exec sha256sum $::env(HANDOFF_DEF)] 0]]} {
  error "$::env(HANDOFF_SIGNOFF_REPORT) does not name $::env(HANDOFF_DEF) as the DEF it judged"
}

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The block's own constraints, as sign-off reads them once the trees are built
set mode_sdc $::env(HANDOFF_MODE_SDC)
set ::clock_tree_built 1
read_sdc $mode_sdc

# Every command of the block's constraints is run again in an interpreter of its own, in which the SDC commands
# only write themselves out. Object queries come back as lists of names, and the helper's reference pins as the
# arrivals measured here.
namespace eval handoff {
  variable output {}
  variable propagated 0
  variable arrivals {}
  variable corner ""
  variable helper [file normalize $::env(HANDOFF_HELPER)]
  variable interpreter [interp create]

  proc emit {line} {
    variable output
    if {$line eq "" && [lindex $output end] eq ""} return
    lappend output $line
  }

  proc objects {kind names {render ""}} {
    if {![llength $names]} { return "" }
    return [list @objects $kind [lsort -dictionary -unique $names] $render]
  }

  proc is_objects {value} {
    return [expr {[llength $value] == 4 && [lindex $value 0] eq "@objects"}]
  }

  proc names_of {value} {
    if {$value eq ""} { return {} }
    if {![is_objects $value]} { error "not a list of design objects: $value" }
    return [lindex $value 2]
  }

  # Names are written out in full, so that nothing depends on how the reader matches patterns
  proc render_objects {value} {
    lassign $value tag kind names render
    if {$render ne ""} { return $render }
    set command [dict get {port get_ports cell get_cells pin get_pins net get_nets clock get_clocks} $kind]
    if {[llength $names] == 1} {
      return "\[$command [list [lindex $names 0]]\]"
    }
    set lines {}
    set line " "
    foreach name $names {
      if {[string length $line] + [string length $name] > 110} {
        lappend lines $line
        set line " "
      }
      append line " $name"
    }
    lappend lines $line
    return "\[$command \{\n[join $lines \n]\n\}\]"
  }

  proc render_word {word} {
    if {[is_objects $word]} { return [render_objects $word] }
    if {[string match @arrival:* $word]} { error "a reference pin outside an input or output delay" }
    return [list $word]
  }

  proc query {kind command args} {
    set found [$command {*}$args]
    set names [lmap object $found { expr {$kind eq "clock" ? [get_name $object] : [get_full_name $object]} }]
    if {![llength $names] && [lsearch $args -filter] < 0} {
      error "$command $args matches nothing"
    }
    return [objects $kind $names]
  }

  proc lib_cells {args} {
    if {![llength [get_lib_cells {*}$args]]} { error "get_lib_cells $args matches nothing" }
    return [objects lib_cell $args "\[get_lib_cells [list {*}$args]\]"]
  }

  proc all_of {command kind args} {
    set found [$command {*}$args]
    set names [lmap object $found { expr {$kind eq "clock" ? [get_name $object] : [get_full_name $object]} }]
    return [objects $kind $names [expr {[llength $args] ? "" : "\[$command\]"}]]
  }

  proc remove_from {list remove} {
    set kind [lindex $list 1]
    set kept [lmap name [names_of $list] { expr {$name in [names_of $remove] ? [continue] : $name} }]
    return [objects $kind $kept]
  }

  # The helper's reference pin, read at this corner
  proc reference_arrival {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at < 0} { error "the helper gives $clock no reference pin: is the tree propagated?" }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "$clock has no arrival at [get_full_name $pin]"
    }
    set mean [mean_clock_arrival $clock]
    variable arrivals
    dict set arrivals $clock [list $mean [get_full_name $pin] $early $late]

    variable propagated
    if {!$propagated} {
      variable corner
      emit ""
      emit "# The clock trees are built, so every clock is propagated"
      emit "set_propagated_clock \[all_clocks\]"
      emit ""
      emit "# Mean clock arrival at the registers at $corner, midway between early and late arrival, and the register"
      emit "# nearest that mean, from which the budgets count. Each maximum input delay is the budget plus the late"
      emit "# arrival there, each maximum output delay the budget less it, and minimum delays take the early arrival"
      emit "# in the same way."
      set propagated 1
    }
    emit [format "#   %-9s mean %.3f ps, %s early %.3f ps, late %.3f ps" $clock $mean [get_full_name $pin] $early $late]
    return [list -clock $clock -reference_pin @arrival:$clock]
  }

  # An input or output delay counted from a reference pin becomes one counted from the clock edge
  proc port_delay {command args} {
    set words {}
    set reference ""
    set sides {}
    set values {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -reference_pin { set reference [lindex $args [incr i]] }
        -clock { lappend words -clock [render_word [lindex $args [incr i]]] }
        -max - -min { lappend sides $word }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            lappend words $word
          } else {
            lappend values $word
          }
        }
      }
    }
    if {[llength $values] != 2} { error "$command $args: expected a delay and a port list" }
    lassign $values delay ports
    if {$reference eq ""} {
      emit [join [list $command {*}$words {*}$sides [render_word $delay] [render_word $ports]]]
      return
    }
    if {![regexp {^@arrival:(.+)$} $reference -> clock]} { error "$command $args: unknown reference pin" }
    variable arrivals
    lassign [dict get $arrivals $clock] mean pin early late
    if {![llength $sides]} { set sides {-max -min} }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    foreach side $sides {
      set time [expr {$delay + $sign * ($side eq "-max" ? $late : $early)}]
      emit [join [list $command {*}$words $side [format %.3f $time] [render_word $ports]]]
    }
  }

  proc command {name args} {
    emit [join [list $name {*}[lmap word $args { render_word $word }]]]
  }

  # Commands of a file, with its comments, the title line aside
  proc include {path} {
    variable helper
    variable interpreter
    if {[file normalize $path] eq $helper} return
    set channel [open $path r]
    set lines [lrange [split [read $channel] \n] 1 end]
    close $channel
    set previous [$interpreter eval {info script}]
    $interpreter eval [list info script $path]
    set chunk ""
    foreach line $lines {
      if {$chunk eq "" && [regexp {^\s*(#.*)?$} $line]} {
        emit [string trimright $line]
        continue
      }
      append chunk $line \n
      if {[info complete $chunk]} {
        $interpreter eval $chunk
        set chunk ""
      }
    }
    if {$chunk ne ""} { error "$path ends inside a command" }
    $interpreter eval [list info script $previous]
  }
}

set interpreter $handoff::interpreter
foreach name {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_timing_derate set_driving_cell set_load set_input_transition
    set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
    set_max_transition set_max_fanout set_max_capacitance set_clock_gating_check group_path} {
  $interpreter alias $name handoff::command $name
}
foreach name {set_input_delay set_output_delay} {
  $interpreter alias $name handoff::port_delay $name
}
foreach {name kind} {get_ports port get_cells cell get_pins pin get_nets net get_clocks clock} {
  $interpreter alias $name handoff::query $kind $name
}
foreach {name kind} {all_inputs port all_outputs port all_clocks clock} {
  $interpreter alias $name handoff::all_of $name $kind
}
$interpreter alias get_lib_cells handoff::lib_cells
$interpreter alias delete_from_list handoff::remove_from
$interpreter alias at_mean_arrival handoff::reference_arrival
$interpreter alias source handoff::include

set channel [open $mode_sdc r]
set title [string trimright [gets $channel]]
close $channel
regsub {\s*\(ps, fF\)$} $title "" title
set handoff::corner [string toupper $::env(HANDOFF_CORNER)]
handoff::emit "$title at $handoff::corner, stand-alone (ps, fF)"
handoff::emit "# Generated by flow/handoff_sdc.tcl from $mode_sdc on the routed layout"
handoff::emit "# [file normalize $::env(HANDOFF_DEF)] with the parasitics"
handoff::emit "# [file normalize $::env(HANDOFF_SPEF)]. Do not edit."
handoff::include $mode_sdc
if {![dict size $handoff::arrivals]} {
  error "$mode_sdc sets no port budget against a mean clock arrival"
}

set file $::env(HANDOFF_OUT)
set channel [open $file.new w]
puts $channel [join $handoff::output \n]
close $channel
file rename -force $file.new $file

dict for {clock figures} $handoff::arrivals {
  lassign $figures mean pin early late
  puts "handoff_sdc: $clock mean [format %.3f $mean] ps, $pin early [format %.3f $early] ps, late [format %.3f $late] ps"
}
