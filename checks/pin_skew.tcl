# Skew between the core_clk and cfg_clk pins that the schio_fhs layout takes, at one corner, run in OpenROAD

set zero_tolerance 0.5

set failures 0

proc check {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc figure {value} {
  return [format %.1f $value]
}

# Rounded down to 0.1 ps, so that a skew quoted from it leaves no negative slack
proc floor_figure {value} {
  return [format %.1f [expr {floor($value * 10.0 + 1e-6) / 10.0}]]
}

# Worst path of one check between the two clocks, as a dict, or an error when there is none
proc worst_path {from to check {count 1}} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
              -group_path_count $count -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no $check path from $from to $to"
  }
  if {$count > 1 && [llength $ends] >= $count} {
    error "more than $count $check endpoints from $from to $to"
  }
  set worst ""
  foreach end $ends {
    if {[$end is_unconstrained]} {
      error "an unconstrained $check path from $from to $to ends at [get_full_name [$end pin]]"
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "no slack for the $check path from $from to $to at [get_full_name [$end pin]] ($slack)"
    }
    if {$worst eq "" || $slack < [dict get $worst slack]} {
      set worst [dict create slack $slack end $end]
    }
  }
  set end [dict get $worst end]
  set launch [get_name [get_property $end startpoint_clock]]
  set capture [get_name [get_property $end endpoint_clock]]
  if {$launch ne $from || $capture ne $to} {
    error "the worst $check path from $from to $to runs from $launch to $capture"
  }
  if {[$end check_role] ne $check} {
    error "the worst $check path from $from to $to is a [$end check_role] check"
  }
  return [dict create slack [dict get $worst slack] endpoint [get_full_name [$end pin]] \
            startpoint [get_full_name [get_property $end startpoint]] endpoints [llength $ends]]
}

# Rising edge at a clock pin, early and late. The timer puts the delay of the SDC's input driver on the
# port's net, so the edge is read at the cell on that net that it reaches first, which stands nearest the
# pin. The wire on to the others belongs to the block.
proc pin_edge {clock} {
  set loads [get_pins -quiet -of_objects [get_nets $clock] -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "the net of port $clock has no load"
  }
  set edge {}
  foreach property {arrival_min_rise arrival_max_rise} {
    set values {}
    foreach pin $loads {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no $property at [get_full_name $pin] ($value)"
      }
      lappend values $value
    }
    lappend edge [tcl::mathfunc::min {*}$values]
  }
  set slew [get_property [sta::get_port_pin [get_ports $clock]] slew_max_rise]
  if {![string is double -strict $slew]} {
    error "no slew at port $clock ($slew)"
  }
  return [lappend edge $slew]
}

if {[catch {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set platform $::env(PLATFORM_DIR)
  set corner $::env(PIN_SKEW_CORNER)
  set def $::env(PIN_SKEW_DEF)
  set spef $::env(PIN_SKEW_SPEF)
  if {$corner ni {SS FF}} {
    error "no corner SS or FF ($corner)"
  }
  foreach file [list $def $spef] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }

  # Layout, and the flow's Liberty of the corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  set memories {fakeram_256x128 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x28}
  foreach memory $memories {
    read_lef $platform/lef/$memory.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                    SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach memory $memories {
    read_liberty $platform/lib/NLDM/$memory.lib
  }
  read_def $def

  # A SPEF that names pins or nodes the layout does not have leaves nets partly annotated, and the timer
  # only warns, so every warning of the reader stops the check.
  utl::teeStringBegin
  read_spef $spef
  set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} [utl::teeStringEnd]]
  if {[llength $messages]} {
    error "[file tail $spef] does not fit the layout, [llength $messages] messages, first: [lindex $messages 0]"
  }
  puts "INFO  [file tail $def] with [file tail $spef], func at $corner"

  # Functional constraints, with the tree propagated
  read_sdc $root/constraints/schio_fhs_func.sdc
  if {[info exists ::env(PIN_SKEW_EDIT)] && $::env(PIN_SKEW_EDIT) ne ""} {
    read_sdc $::env(PIN_SKEW_EDIT)
    puts "INFO  constraints edited by [file tail $::env(PIN_SKEW_EDIT)]"
  }
  set_propagated_clock [all_clocks]

  # The pin edges are read on the rising edge alone
  foreach clock {core_clk cfg_clk} {
    set falling [all_registers -fall_clock $clock]
    if {[llength $falling]} {
      error "[llength $falling] registers take the falling edge of $clock, first [get_full_name [lindex $falling 0]]"
    }
  }

  # Worst paths each way, with no skew
  set crossings {
    core_to_cfg_setup {core_clk cfg_clk setup}
    core_to_cfg_hold {core_clk cfg_clk hold}
    cfg_to_core_setup {cfg_clk core_clk setup}
    cfg_to_core_hold {cfg_clk core_clk hold}
  }
  set results [list [list database [file tail $def] spef [file tail $spef] corner $corner]]
  dict for {name crossing} $crossings {
    lassign $crossing from to check
    set path($name) [worst_path $from $to $check 100000]
    dict with path($name) {
      puts "INFO  $check $from to $to: worst slack [figure $slack] ps at $endpoint, from $startpoint, $endpoints endpoints"
      lappend results [list path $name slack_ps [figure $slack] endpoint $endpoint startpoint $startpoint endpoints $endpoints]
    }
  }
  lassign [pin_edge core_clk] core_early core_late core_slew
  lassign [pin_edge cfg_clk] cfg_early cfg_late cfg_slew
  puts "INFO  rising edge at the pins, early to late: core_clk [figure $core_early] to [figure $core_late] ps,\
    cfg_clk [figure $cfg_early] to [figure $cfg_late] ps, slew [figure $core_slew] and [figure $cfg_slew] ps"
  lappend results [list pins edges core_early_ps [figure $core_early] core_late_ps [figure $core_late] \
                     core_slew_ps [figure $core_slew] cfg_early_ps [figure $cfg_early] cfg_late_ps [figure $cfg_late] \
                     cfg_slew_ps [figure $cfg_slew]]

  # Skew each way. A later cfg_clk eats the hold of core_clk to cfg_clk and the setup of cfg_clk to core_clk,
  # an earlier one the other two. The skew is applied as source latency on cfg_clk, which the derates leave as
  # it is, and timed again. At the pins it counts cfg_clk's late edge against core_clk's early one, or the
  # other way round, as those are the edges of the paths it eats.
  foreach {direction sign eaten} {later 1 {core_to_cfg_hold cfg_to_core_setup} earlier -1 {core_to_cfg_setup cfg_to_core_hold}} {
    set limit ""
    foreach name $eaten {
      if {$limit eq "" || [dict get $path($name) slack] < [dict get $path($limit) slack]} {
        set limit $name
      }
    }
    set latency [floor_figure [dict get $path($limit) slack]]
    set applied [format %+.1f [expr {$sign * $latency}]]
    check {$latency >= 0} "cfg_clk $direction: source latency up to $applied ps, the slack of $limit"
    if {$latency < 0} {
      continue
    }

    set_clock_latency -source $applied [get_clocks cfg_clk]
    set shifted {}
    foreach name $eaten {
      lassign [dict get $crossings $name] from to check
      set retimed [worst_path $from $to $check]
      dict set shifted $name [dict get $retimed slack]
      puts "INFO  source latency $applied ps: $check $from to $to worst slack [figure [dict get $retimed slack]] ps at [dict get $retimed endpoint]"
    }
    lassign [pin_edge core_clk] shifted_core_early shifted_core_late
    lassign [pin_edge cfg_clk] shifted_cfg_early shifted_cfg_late
    unset_clock_latency -source [get_clocks cfg_clk]

    set lowest [tcl::mathfunc::min {*}[dict values $shifted]]
    check {$lowest >= 0 && $lowest < $zero_tolerance} \
      "source latency $applied ps leaves [format %.2f $lowest] ps of the slack it eats, from 0 to $zero_tolerance"
    if {$direction eq "later"} {
      set at_pins [floor_figure [expr {$shifted_cfg_late - $shifted_core_early}]]
    } else {
      set at_pins [floor_figure [expr {$shifted_core_late - $shifted_cfg_early}]]
    }
    puts "INFO  cfg_clk may reach its pin up to $at_pins ps $direction than core_clk"
    lappend results [list skew $direction at_pins_ps $at_pins at_sources_ps $latency limited_by $limit \
                       endpoint [dict get $path($limit) endpoint] confirmed_slack_ps [format %.2f $lowest]]
  }

  set channel [open $::env(PIN_SKEW_RESULTS) w]
  foreach row $results {
    puts $channel [join $row "\t"]
  }
  close $channel
} message]} {
  puts "FAIL  the check could not run: $message"
  exit 1
}

puts [expr {$failures ? "PIN SKEW FAILED, $failures failures" : "PIN SKEW PASSED"}]
exit [expr {$failures ? 1 : 0}]
