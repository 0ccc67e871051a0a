# Queries and reports that the clock tree, routing, ECO and final stages share

proc is_register_master {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]}]
}

proc is_repeater_master {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Early and late arrival of the rising clock edge at a pin in one scene (ps),
# or nothing where the clock does not reach the pin
proc clock_arrivals {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Midway between early and late, as the port budgets count it
proc clock_arrival {pin clock scene} {
  set times [clock_arrivals $pin $clock $scene]
  return [expr {[llength $times] ? [mean $times] : ""}]
}

# Clock pins of the edge-triggered registers of a clock, memories left out
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Nets of a clock tree, from its port through buffers and inverters, each
# with the instance that drives it ("" for the port net)
proc clock_tree_nets {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet] ""]
  while {[llength $nets]} {
    set next {}
    foreach {net driver} $nets {
      lappend found $net $driver
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater_master [$inst getMaster]]} {
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next $out $inst
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Registers reached from a register's outputs through logic, by name
proc register_fanout {inst} {
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_register_master [$load getMaster]]} {
          dict set found [$load getName] 1
          continue
        }
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

# The sorter's insert-key register: the intake registers that reach the
# compare register (follows) of every sorter entry. The insert valid reaches
# every entry's valid bit as well and stays out.
proc insert_key_registers {} {
  set block [ord::get_db_block]
  set compares 0
  set valids 0
  foreach inst [$block getInsts] {
    if {[string match "u_sorter.follows*" [$inst getName]]} {
      incr compares
    } elseif {[string match "u_sorter.valid*" [$inst getName]]} {
      incr valids
    }
  }
  set keys {}
  foreach inst [$block getInsts] {
    if {![string match "u_intake.*" [$inst getName]] || ![is_register_master [$inst getMaster]]} {
      continue
    }
    set reached [register_fanout $inst]
    set compare [llength [lsearch -all -glob $reached "u_sorter.follows*"]]
    set valid [llength [lsearch -all -glob $reached "u_sorter.valid*"]]
    if {$compares > 0 && $compare == $compares && $valid < $valids} {
      lappend keys $inst
    }
  }
  return $keys
}

# Clock pins of the memories, as {instance pin} pairs
proc memory_clock_iterms {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Clock gate whose output drives a pin, or NULL
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [is_clock_gate_master [[$driver getInst] getMaster]]} {
      return [$driver getInst]
    }
  }
  return "NULL"
}

proc is_clock_gate_master {master} {
  return [string match "ICG*" [$master getName]]
}

# Offset groups: the clock pins behind each clock_offset_* buffer, by name.
# A memory's clock gate stands between its buffer and its pins, so the pins
# behind a gate count in its place.
proc offset_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "clock_offset_*" [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[is_clock_gate_master [$sink getMaster]]} {
        foreach gated [[output_net $sink] getITerms] {
          if {[$gated isInputSignal]} {
            lappend pins [sta::db_to_sta_pin $gated]
          }
        }
      } else {
        lappend pins [sta::db_to_sta_pin $iterm]
      }
    }
    dict set groups [string range [$inst getName] [string length "clock_offset_"] end] $pins
  }
  return $groups
}

# Plan of an offset group at the slow corner, or at the fast one
proc planned_offset {group {corner slow}} {
  if {$group eq "insert_key"} {
    set name CLOCK_OFFSET_INSERT_KEY
  } elseif {$group in $::env(CLOCK_OFFSET_EAST_GROUPS)} {
    set name CLOCK_OFFSET_MEMORIES_EAST
  } else {
    set name CLOCK_OFFSET_MEMORIES
  }
  return $::env($name[expr {$corner eq "fast" ? "_FAST" : ""}])
}

# Mean arrival at the flops of a clock in one scene, offset groups left out
proc flop_mean {clock scene} {
  set skip [dict create]
  dict for {group pins} [offset_groups] {
    foreach pin $pins {
      dict set skip [get_full_name [$pin instance]] 1
    }
  }
  set arrivals {}
  foreach pin [flop_clock_pins $clock] {
    if {![dict exists $skip [get_full_name [$pin instance]]]} {
      set arrival [clock_arrival $pin $clock $scene]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  return [mean $arrivals]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
    || [string match "DECAP*" [$master getName]] || [string match "FILLER*" [$master getName]]
    || [string match "TAPCELL*" [$master getName]]}]
}

# Arrivals of the trees and offsets at every scene, and the cell shares
# that the targets name
proc report_clock_schedule {file} {
  set groups [offset_groups]
  set offset_sinks [dict create]
  dict for {group pins} $groups {
    foreach pin $pins {
      dict set offset_sinks [get_full_name [$pin instance]] $group
    }
  }

  set channel [open $file w]
  foreach scene $::env(CORNERS) corner {slow fast} {
    puts $channel "Scene $scene"
    foreach clock {core_clk cfg_clk air_clk} {
      set mids {}
      set lates {}
      foreach pin [flop_clock_pins $clock] {
        if {[dict exists $offset_sinks [get_full_name [$pin instance]]]} {
          continue
        }
        set times [clock_arrivals $pin $clock $scene]
        if {[llength $times]} {
          lappend mids [mean $times]
          lappend lates [lindex $times 1]
        }
      }
      set flop_mean($clock) [mean $mids]
      puts $channel [format "  %-8s flops %6d  mean %6.1f  earliest %6.1f  latest %6.1f  spread %5.1f  insertion %6.1f ps" \
        $clock [llength $mids] $flop_mean($clock) [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] \
        [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}] [tcl::mathfunc::max {*}$lates]]
    }
    dict for {group pins} $groups {
      set mids [lmap pin $pins {clock_arrival $pin core_clk $scene}]
      set arrival [mean $mids]
      puts $channel [format "  offset %-14s pins %3d  arrival %6.1f  early by %6.1f ps (plan %d), spread %4.1f ps" \
        $group [llength $pins] $arrival [expr {$flop_mean(core_clk) - $arrival}] [planned_offset $group $corner] \
        [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]]
    }
  }

  set cells 0
  set area 0.0
  set slvt 0
  set hold_area 0.0
  set hold_cells 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match "*_SL" [$master getName]]} {
      incr slvt
    }
    if {[string match $::env(HOLD_BUFFER_PATTERN) [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts $channel [format "Standard cells %d, %.1f um2, SLVT %d (%.1f%%), hold buffers %d of %.1f um2 (%.2f%% of cell area)" \
    $cells $area $slvt [expr {100.0 * $slvt / $cells}] $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
  close $channel
}

# Feed of a group of clock pins: the buffer clock_KIND_NAME beside its pins,
# driven from a tree net through stages - 1 buffers clock_feed_NAME_K. The
# first of these stands at the net's driver, so that the tree net takes only
# a short stub, and the rest are spread out towards the pins. Each buffer
# drives a net named after it with _out added. A net that bears its
# instance's name makes the SPEF reader take its nodes for pins.
proc build_feed {name kind source source_x source_y stages} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "clock_feed_${name}_*" [$inst getName]]} {
      set net [output_net $inst]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  set last [$block findInst "clock_${kind}_$name"]
  lassign [$last getLocation] x y
  set previous $source
  for {set stage 1} {$stage < $stages} {incr stage} {
    set fraction [expr {($stage - 1.0) / ($stages - 1)}]
    set feed [odb::dbInst_create $block $::offset_buffer_master "clock_feed_${name}_$stage"]
    $feed setLocation [expr {int($source_x + ($x - $source_x) * $fraction)}] [expr {int($source_y + ($y - $source_y) * $fraction)}]
    $feed setPlacementStatus PLACED
    [$feed findITerm A] connect $previous
    set previous [odb::dbNet_create $block "clock_feed_${name}_${stage}_out"]
    $previous setSigType CLOCK
    [$feed findITerm Y] connect $previous
  }
  set input [$last findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $previous
}

# Hangs a group of clock pins on a buffer of their own, fed from the tree net
# and through the number of stages that bring them nearest the target
# arrival at the first scene, and at the second scene too where it has a
# target there. The arrival is read at the first pin, or at probe_iterm,
# which for a gated memory clock is the memory's pin behind its gate. Each try is timed on the placed wires and corrects the
# estimate of the next. ::offset_candidates holds the nets that may feed
# each clock's groups, each as {net arrival x y}, and reach (um) bounds how
# far from the group a feed may start.
proc hang_at_arrival {name iterms target {clock core_clk} {kind offset} {fast_target ""} {reach ""} {probe_iterm ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set last [$block findInst "clock_${kind}_$name"]
  if {$last eq "NULL"} {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $iterms])}]
      set y [expr {$y + $pin_y / double([llength $iterms])}]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    set last [odb::dbInst_create $block $::offset_buffer_master "clock_${kind}_$name"]
    $last setLocation [expr {int($x)}] [expr {int($y)}]
    $last setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clock_${kind}_${name}_out"]
    $net setSigType CLOCK
    [$last findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  lassign [$last getLocation] x y
  set probe [sta::db_to_sta_pin [expr {$probe_iterm eq "" ? [lindex $iterms 0] : $probe_iterm}]]

  # A stage's delay and the wire's, which grows with the square of a
  # stage's length, are first guesses
  set options {}
  foreach candidate [dict get $::offset_candidates $clock] {
    lassign $candidate net arrival source_x source_y
    set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
    if {$reach ne "" && $distance > $reach} {
      continue
    }
    for {set stages 1} {$stages <= 6} {incr stages} {
      if {$stages == 1 && $distance > 25.0} {
        continue
      }
      set guess [expr {$arrival + 30.0 * $stages + 0.001 * $distance * $distance / $stages}]
      if {$arrival < $target - 15.0 && $guess > $target - 60.0 && $guess < $target + 60.0} {
        lappend options [list $guess {*}$candidate $stages]
      }
    }
  }
  if {![llength $options]} {
    foreach candidate [dict get $::offset_candidates $clock] {
      lassign $candidate net arrival source_x source_y
      set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
      if {$arrival < $target - 15.0} {
        utl::info FLW 958 [format "%s: %s at %.1f ps, %.1f um away." $name [$net getName] $arrival $distance]
      }
    }
    utl::error FLW 952 "No tree net of $clock brings $name near [format %.1f $target] ps."
  }

  set correction 0.0
  set tries 0
  set best {}
  while {$tries < 10 && [llength $options]} {
    set ranked [lsort -real -index 0 [lmap option $options {
      list [expr {abs([lindex $option 0] + $correction - $target)}] {*}$option
    }]]
    set choice [lrange [lindex $ranked 0] 1 end]
    set options [lrange [lmap item $ranked {lrange $item 1 end}] 1 end]
    lassign $choice guess net arrival source_x source_y stages
    build_feed $name $kind $net $source_x $source_y $stages
    estimate_parasitics -placement
    set reached [clock_arrival $probe $clock $::offset_scene]
    set miss [expr {abs($reached - $target)}]
    set reached_fast ""
    if {$fast_target ne ""} {
      set reached_fast [clock_arrival $probe $clock $::offset_fast_scene]
      set miss [expr {max($miss, abs($reached_fast - $fast_target))}]
    }
    incr tries
    set correction [expr {($correction * ($tries - 1) + $reached - $guess) / $tries}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $reached $reached_fast $net $source_x $source_y $stages]
    }
    if {$miss < 3.0} {
      break
    }
  }
  lassign $best miss reached reached_fast net source_x source_y stages
  build_feed $name $kind $net $source_x $source_y $stages
  utl::info FLW 953 [format "%-14s from %-28s in %d stages: target %.1f ps, reached %.1f ps" \
    $name [$net getName] $stages $target $reached]
  if {$fast_target ne ""} {
    utl::info FLW 957 [format "%-14s at %s: target %.1f ps, reached %.1f ps" $name $::offset_fast_scene $fast_target $reached_fast]
  }
}

# Worst slack, total negative slack and failing endpoints of setup (max) or
# hold (min) at one scene, over every path group
proc timing_figures {scene side} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -format end \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -digits 2]
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  return [list $worst $total $failing]
}

proc report_timing_summary {file} {
  set channel [open $file w]
  puts $channel [format "%-6s %10s %12s %10s %12s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns setup_ends hold_ends]
  foreach scene $::env(CORNERS) {
    lassign [timing_figures $scene max] setup_wns setup_tns setup_failing
    lassign [timing_figures $scene min] hold_wns hold_tns hold_failing
    puts $channel [format "%-6s %10.1f %12.1f %10.1f %12.1f %9d %9d" $scene $setup_wns $setup_tns $hold_wns $hold_tns $setup_failing $hold_failing]
  }
  foreach scene $::env(CORNERS) {
    puts $channel "\nWorst setup and hold paths at $scene"
    with_output_to_variable text [list report_checks -scenes $scene -path_delay max -group_path_count 3 -format end -digits 1]
    puts $channel $text
    with_output_to_variable text [list report_checks -scenes $scene -path_delay min -group_path_count 3 -format end -digits 1]
    puts $channel $text
  }
  close $channel
}

# Setup and hold repair at both corners, with the flow's margins
proc repair_setup_and_hold {} {
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TNS_END_PERCENT) -verbose
}

# Switching ports whose net meets logic with no buffer between. Sign-off
# wants a buffer at each, and repair can fold one into the logic behind it.
# Clock ports, and outputs held by a tie cell, are left out.
proc bare_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] == 1 && [regexp {^(BUF|TIE)} [lindex $masters 0]]} {
      continue
    }
    lappend bare $bterm
  }
  return $bare
}

# A buffer inserted on an output's net drives all its loads. Logic that also
# reads the output is moved back to the buffer's input, so that the buffer
# drives the port alone. An output whose buffer drives logic as well gets no
# second buffer, only that move.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set added 0
  set moved 0
  foreach bterm [bare_ports] {
    set net [$bterm getNet]
    set buffer NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match port_buffer* [$inst getName]]} {
        set buffer $inst
      }
    }
    if {$buffer eq "NULL"} {
      set sta_buffer [insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] \
        -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer -net_name port_buffer_net]
      set_dont_touch $sta_buffer
      set buffer [$block findInst [get_full_name $sta_buffer]]
      incr added
    }
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getInst] ne $buffer && [$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
        incr moved
      }
    }
  }
  utl::info FLW 943 "Put a buffer on $added ports that had lost theirs, and moved $moved loads off output ports."
  return $added
}
