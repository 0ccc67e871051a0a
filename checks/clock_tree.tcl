# Clock tree of the schio_fhs layout at one corner in one mode, run in OpenROAD

set insertion_limit 350.0
set spread_limit 80.0
set offset_tolerance 15.0
set offset_limit 150.0

set failures 0

proc check {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
}

# Clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of_net
  set seen {}
  set root ""
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists root_of_net($name)]} {
      set root $root_of_net($name)
      break
    }
    lappend seen $name
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match "ICG*" [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach name $seen {
    set root_of_net($name) $root
  }
  return $root
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc figure {value} {
  return [format %.1f $value]
}

if {[catch {
  package require csv
  set root [file dirname [file dirname [file normalize [info script]]]]
  set platform $::env(PLATFORM_DIR)
  set corner $::env(CLOCK_CORNER)
  set mode $::env(CLOCK_MODE)
  set def $::env(CLOCK_DEF)
  if {$corner ni {SS FF} || $mode ni {func shift}} {
    error "no corner SS or FF and mode func or shift ($corner, $mode)"
  }

  # Skew plan: name, pins (a regular expression on instance/pin), planned SS and FF values, paths
  set plan_file [expr {[info exists ::env(SKEW_PLAN)] ? $::env(SKEW_PLAN) : "$root/flow/skew_plan.csv"}]
  set channel [open $plan_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[csv::split [lindex $lines 0]] ne {name pins planned_ss_ps planned_ff_ps paths}} {
    error "$plan_file does not start with the header name,pins,planned_ss_ps,planned_ff_ps,paths"
  }
  set offsets {}
  foreach line [lrange $lines 1 end] {
    set fields [csv::split $line]
    lassign $fields name pattern planned_ss planned_ff paths
    if {[llength $fields] != 5 || ![string is double -strict $planned_ss] || ![string is double -strict $planned_ff]} {
      error "unreadable row in $plan_file: $line"
    }
    # A pattern that does not compile stops the check here
    regexp -- $pattern ""
    lappend offsets [list $name $pattern [expr {$corner eq "SS" ? $planned_ss : $planned_ff}]]
  }
  if {[llength $offsets] == 0} {
    error "$plan_file lists no offset"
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
  set block [ord::get_db_block]

  # Parasitics: the corner's SPEF of a routed layout, else an estimate from placement
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
  if {$routed} {
    if {$spef eq "" || ![file exists $spef]} {
      error "the layout is routed, but its SPEF for $corner ('$spef') is missing"
    }
    # A SPEF that names pins or nodes the layout does not have leaves nets partly annotated, and the timer
    # only warns, so every warning of the reader stops the check.
    utl::teeStringBegin
    read_spef $spef
    set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} [utl::teeStringEnd]]
    if {[llength $messages]} {
      error "[file tail $spef] does not fit the layout, [llength $messages] messages, first: [lindex $messages 0]"
    }
    set parasitics "extracted from [file tail $spef]"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "INFO  [file tail $def], $mode at $corner, parasitics $parasitics"

  # Constraints of the mode, with the tree propagated
  read_sdc $root/constraints/schio_fhs_$mode.sdc
  if {$mode eq "shift"} {
    # OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the case
    # on scan_en is lifted. The tree itself is the same in both modes.
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]

  # Clock sinks: register clock pins, and the memories' clock pins. A spare
  # flop whose clock pin is still on its tie cell is no sink.
  set sinks {}
  set idle_spares 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    if {[$iterm getNet] ne "NULL"} {
      foreach member [[$iterm getNet] getITerms] {
        if {[$member isOutputSignal]} {
          set driver [[[$member getInst] getMaster] getName]
        }
      }
    }
    if {[string match "spare_*" [[$iterm getInst] getName]] && [string match "TIE*" $driver]} {
      incr idle_spares
      continue
    }
    lappend sinks $pin
  }
  puts "INFO  $idle_spares spare flops with their clock pin tied, left out"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {clk rclk wclk}} {
          set pin [get_pins -quiet "[string map {[ \\[ ] \\] * \\* ? \\?} [$inst getName]]/$pin_name"]
          if {[llength $pin] != 1} {
            error "the timer does not find [$inst getName]/$pin_name"
          }
          lappend sinks $pin
        }
      }
    }
  }
  set sinks [lsort -unique $sinks]

  # Arrival of the rising clock edge at each sink, with the derates of the SDC. Spread and offsets take the
  # arrival midway between early and late, as the port budgets count it, and insertion the late arrival.
  set arrival [dict create]
  set flops [dict create]
  set unclocked {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set tree [clock_root [$iterm getNet]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$tree eq "" || ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      lappend unclocked $name
      continue
    }
    dict set arrival $name [list $tree [expr {($early + $late) / 2.0}] $late]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set flops $name 1
    }
  }
  check {[llength $unclocked] == 0} "every clock sink has a clock arrival ([llength $unclocked] have none[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}])"

  # Pins of each offset
  set offset_of [dict create]
  foreach offset $offsets {
    lassign $offset name pattern planned
    set pins {}
    dict for {pin data} $arrival {
      if {[regexp -- $pattern $pin]} {
        if {[dict exists $offset_of $pin]} {
          error "$pin is in offsets [dict get $offset_of $pin] and $name"
        }
        dict set offset_of $pin $name
        lappend pins $pin
      }
    }
    check {[llength $pins] > 0} "offset $name matches [llength $pins] clock pins"
  }

  # Trees, offsets aside
  set results [list [list database [file tail $def] routed $routed parasitics $parasitics]]
  set reference [dict create]
  foreach tree {core_clk cfg_clk air_clk} {
    set values {}
    set lates {}
    dict for {pin data} $arrival {
      lassign $data pin_tree value late
      if {$pin_tree eq $tree && [dict exists $flops $pin] && ![dict exists $offset_of $pin]} {
        lappend values $value
        lappend lates $late
      }
    }
    if {[llength $values] == 0} {
      error "no flop is clocked from $tree"
    }
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set insertion [tcl::mathfunc::max {*}$lates]
    dict set reference $tree [mean $values]
    set spread [expr {$latest - $earliest}]
    lappend results [list tree $tree flops [llength $values] insertion_ps [figure $insertion] \
                       earliest_ps [figure $earliest] latest_ps [figure $latest] mean_ps [figure [mean $values]] spread_ps [figure $spread]]
    if {$tree eq "core_clk"} {
      check {$insertion <= $insertion_limit} "core_clk insertion delay [figure $insertion] ps, at most $insertion_limit"
    }
    check {$spread <= $spread_limit} "$tree spread at [llength $values] flops [figure $spread] ps ([figure $earliest] to [figure $latest]), at most $spread_limit"
  }

  # Offsets against the mean arrival at the flops of their own tree
  foreach offset $offsets {
    lassign $offset name pattern planned
    set values {}
    set astray {}
    dict for {pin owner} $offset_of {
      if {$owner eq $name} {
        lassign [dict get $arrival $pin] tree value late
        set offset [expr {[dict get $reference $tree] - $value}]
        lappend values $offset
        if {abs($offset - $planned) > $offset_tolerance || abs($offset) > $offset_limit} {
          lappend astray [list $pin $offset]
        }
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    set smallest [tcl::mathfunc::min {*}$values]
    set largest [tcl::mathfunc::max {*}$values]
    lappend results [list offset $name pins [llength $values] planned_ps [figure $planned] \
                       achieved_ps [figure [mean $values]] smallest_ps [figure $smallest] largest_ps [figure $largest]]
    check {abs($smallest - $planned) <= $offset_tolerance && abs($largest - $planned) <= $offset_tolerance} \
      "offset $name [figure $smallest] to [figure $largest] ps at [llength $values] pins, plan [figure $planned] within $offset_tolerance"
    check {$largest <= $offset_limit && $smallest >= -$offset_limit} "offset $name at most $offset_limit ps"
    foreach pair [lrange [lsort -real -decreasing -index 1 $astray] 0 7] {
      puts [format "      %s early by %.1f ps" {*}$pair]
    }
  }

  set channel [open $::env(CLOCK_RESULTS) w]
  foreach row $results {
    puts $channel [join $row "\t"]
  }
  close $channel
} message]} {
  puts "FAIL  the check could not run: $message"
  exit 1
}

puts [expr {$failures ? "CLOCK TREE FAILED, $failures failures" : "CLOCK TREE PASSED"}]
exit [expr {$failures ? 1 : 0}]
