# Paths that start or end at the clock pins of each scheduled offset, func at SS, run in OpenROAD

set path_limit 200000
set shift_tolerance 0.5

proc figure {value} {
  return [format %.1f $value]
}

proc read_results {file} {
  if {![file exists $file]} {
    error "no results in $file"
  }
  set rows [dict create]
  set channel [open $file]
  foreach line [split [string trim [read $channel]] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] < 2 || [llength $fields] % 2 != 0} {
      error "unreadable line in $file: $line"
    }
    dict set rows [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]
  }
  close $channel
  return $rows
}

proc result {rows file kind name key} {
  if {![dict exists $rows $kind $name] || ![dict exists [dict get $rows $kind $name] $key]} {
    error "no $key for $kind $name in $file"
  }
  return [dict get [dict get $rows $kind $name] $key]
}

proc slack_of {end what} {
  set slack [sta::time_sta_ui [$end slack]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "no slack for $what ($slack)"
  }
  return $slack
}

# Paths of one check from or to a set of pins, one for each endpoint. The timer drops its path ends at the
# next search, so each is read at once: a dict of endpoint name to slack, start and end pins, and the clock
# pins that launch and capture it.
proc path_ends {direction objects delay sinks} {
  set ends [find_timing_paths -$direction $objects -path_delay $delay -group_path_count $::path_limit \
              -endpoint_path_count 1]
  if {[llength $ends] >= $::path_limit} {
    error "$::path_limit or more $delay paths $direction the pins, the count would be cut"
  }
  set found [dict create]
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set endpoint [$end pin]
    set name [get_full_name $endpoint]
    set path [dict create slack [slack_of $end "the $delay path to $name"] end $endpoint \
                start [get_property $end startpoint] launch "" capture ""]
    if {$delay eq "max"} {
      foreach pin [[$end path] pins] {
        if {[dict exists $sinks [get_full_name $pin]]} {
          dict set path launch [get_full_name $pin]
          break
        }
      }
      set target [$end target_clk_path]
      if {$target ne "NULL" && $target ne ""} {
        dict set path capture [get_full_name [$target pin]]
      }
    }
    dict set found $name $path
  }
  return $found
}

# Worst setup slack of one path again, from its launching clock pin through its start to its end
proc retime {path sinks} {
  set start [dict get $path start]
  set endpoint [dict get $path end]
  set launch [dict get $path launch]
  if {$launch eq ""} {
    set ends [find_timing_paths -from $start -to $endpoint -path_delay max]
  } else {
    set ends [find_timing_paths -from [dict get $sinks $launch] -through $start -to $endpoint -path_delay max]
  }
  set what "the path from [get_full_name $start] to [get_full_name $endpoint]"
  if {[llength $ends] != 1} {
    error "$what is not found again"
  }
  return [slack_of [lindex $ends 0] $what]
}

# Slack that one path gains when the offset is taken out. Each pin of the offset is held as ideal latency at
# its own early and late arrival, and then at that arrival later by its offset. An ideal pin loses its credit
# for common clock path pessimism, so only the difference of the two is taken.
proc offset_change {path measured sinks} {
  set expected 0.0
  if {[dict exists $measured [dict get $path launch]]} {
    set expected [expr {$expected - [lindex [dict get $measured [dict get $path launch]] 2]}]
  }
  if {[dict exists $measured [dict get $path capture]]} {
    set expected [expr {$expected + [lindex [dict get $measured [dict get $path capture]] 2]}]
  }
  set slacks {}
  foreach shift {0 1} {
    dict for {pin_name values} $measured {
      lassign $values early late offset
      set pin [dict get $sinks $pin_name]
      set_clock_latency -clock [get_clocks core_clk] -min [expr {$early + $shift * $offset}] $pin
      set_clock_latency -clock [get_clocks core_clk] -max [expr {$late + $shift * $offset}] $pin
    }
    lappend slacks [retime $path $sinks]
  }
  set change [expr {[lindex $slacks 1] - [lindex $slacks 0]}]
  if {abs($change - $expected) > $::shift_tolerance} {
    error "the path to [get_full_name [dict get $path end]] moved by [figure $change] ps, its pins by [figure $expected] ps"
  }
  return $change
}

if {[catch {
  package require csv
  set root [file dirname [file dirname [file normalize [info script]]]]
  set platform $::env(PLATFORM_DIR)
  set def $::env(PATHS_DEF)
  set spef $::env(PATHS_SPEF)
  set clock_file $::env(PATHS_CLOCK)
  set corner SS
  foreach file [list $def $spef $clock_file] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }

  # Skew plan
  set plan_file $::env(SKEW_PLAN)
  set channel [open $plan_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[csv::split [lindex $lines 0]] ne {name pins planned_ss_ps planned_ff_ps paths}} {
    error "$plan_file does not start with the header name,pins,planned_ss_ps,planned_ff_ps,paths"
  }
  set offsets {}
  foreach line [lrange $lines 1 end] {
    set fields [csv::split $line]
    if {[llength $fields] != 5} {
      error "unreadable row in $plan_file: $line"
    }
    regexp -- [lindex $fields 1] ""
    lappend offsets [lrange $fields 0 1]
  }
  if {[llength $offsets] == 0} {
    error "$plan_file lists no offset"
  }

  # Clock check of the same layout at SS, which gives the mean arrival at the core_clk flops
  set clock [read_results $clock_file]
  if {![dict exists $clock database [file tail $def]]} {
    error "$clock_file does not come from [file tail $def]"
  }
  if {[file mtime $clock_file] < [file mtime $def]} {
    error "$clock_file is older than $def"
  }
  set clock_parasitics [result $clock $clock_file database [file tail $def] parasitics]
  set mean [result $clock $clock_file tree core_clk mean_ps]
  if {![string is double -strict $mean]} {
    error "no mean arrival of core_clk in $clock_file ($mean)"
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

  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    error "[file tail $def] is not routed"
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
  if {$parasitics ne $clock_parasitics} {
    error "the clock check read parasitics $clock_parasitics, this run $parasitics"
  }
  puts "INFO  [file tail $def], func at $corner, parasitics $parasitics"

  read_sdc $root/constraints/schio_fhs_func.sdc
  set_propagated_clock [all_clocks]
  report_wns -digits 1

  # Clock sinks: register clock pins and the memories' clock pins
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in {clk rclk wclk}} {
          set pin [get_pins -quiet "[string map {[ \\[ ] \\] * \\* ? \\?} [$inst getName]]/$pin_name"]
          if {[llength $pin] != 1} {
            error "the timer does not find [$inst getName]/$pin_name"
          }
          dict set sinks [get_full_name $pin] $pin
        }
      }
    }
  }

  set results [list [list database [file tail $def] routed $routed parasitics $parasitics mode func corner $corner]]
  # Pins of each offset, each with its own offset from the mean arrival at the flops
  foreach offset $offsets {
    lassign $offset name pattern
    set pins($name) {}
    set instances($name) {}
    set measured($name) [dict create]
    dict for {pin_name pin} $sinks {
      if {![regexp -- $pattern $pin_name]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "no clock arrival at $pin_name"
      }
      lappend pins($name) $pin
      lappend instances($name) [get_cells -of_objects $pin]
      dict set measured($name) $pin_name [list $early $late [expr {$mean - ($early + $late) / 2.0}]]
    }
    if {[llength $pins($name)] == 0} {
      error "offset $name matches 0 clock pins"
    }
  }

  foreach offset $offsets {
    set name [lindex $offset 0]
    set count [llength $pins($name)]
    set clock_pins [result $clock $clock_file offset $name pins]
    set clock_achieved [result $clock $clock_file offset $name achieved_ps]
    set achieved [expr {[tcl::mathop::+ {*}[lmap value [dict values $measured($name)] {lindex $value 2}]] / $count}]
    if {$count != $clock_pins || abs($achieved - $clock_achieved) > 0.15} {
      error "offset $name: $count pins early by [figure $achieved] ps, in the clock check $clock_pins by $clock_achieved"
    }

    # Endpoints of setup and hold paths launched at the pins or captured there
    set ends(launch) [dict create]
    set ends(capture) [dict create]
    foreach delay {max min} {
      set from [path_ends from $pins($name) $delay $sinks]
      set to [path_ends to $instances($name) $delay $sinks]
      if {$delay eq "max"} {
        set setup(launch) [dict values $from]
        set setup(capture) [dict values $to]
      }
      set ends(launch) [dict merge $ends(launch) $from]
      set ends(capture) [dict merge $ends(capture) $to]
    }
    set endpoints [dict size [dict merge $ends(launch) $ends(capture)]]
    puts "INFO  offset $name: $count pins, [dict size $ends(launch)] endpoints launched and\
      [dict size $ends(capture)] captured there, $endpoints in all"
    lappend results [list paths $name pins $count endpoints $endpoints]

    # Worst setup path of each side, and its slack without the offset
    foreach side {launch capture} {
      if {[llength $setup($side)] == 0} {
        error "offset $name: no setup path with its $side at the pins"
      }
      set worst [lindex $setup($side) 0]
      foreach path $setup($side) {
        if {[dict get $path slack] < [dict get $worst slack]} {
          set worst $path
        }
      }
      set slack [dict get $worst slack]
      set start [get_full_name [dict get $worst start]]
      set endpoint [get_full_name [dict get $worst end]]
      set launch [dict get $worst launch]
      set capture [dict get $worst capture]
      if {![dict exists $measured($name) [dict get $worst $side]]} {
        error "offset $name: the path from $start to $endpoint has its $side at '[dict get $worst $side]',\
          no pin of the offset"
      }
      set change [offset_change $worst $measured($name) $sinks]
      set without [expr {$slack + $change}]
      puts "INFO  offset $name, $side: worst setup [figure $slack] ps from $start to $endpoint,\
        [figure $without] ps without the offset ([format %+.1f $change] ps)"
      lappend results [list $side $name endpoints [dict size $ends($side)] start $start end $endpoint \
                         launch_pin $launch capture_pin $capture slack_ps [figure $slack] change_ps [figure $change] \
                         without_ps [figure $without]]
    }
    unset_clock_latency -clock [get_clocks core_clk] $pins($name)
  }

  set channel [open $::env(PATHS_RESULTS) w]
  foreach row $results {
    puts $channel [join $row "\t"]
  }
  close $channel
} message]} {
  puts "FAIL  the check could not run: $message"
  exit 1
}

puts "SKEW PATHS WRITTEN"
exit 0
