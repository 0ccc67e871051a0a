# ECO on the routed layout. On the extracted wires, offsets are trimmed,
# then setup misses, thin hold and ports without a buffer are repaired, and
# only the nets that the repair touched are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] layout_common.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The kit has one set of extraction rules, read for each corner
proc extract_for_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
extract_for_corners $results/6_1_eco.spef
report_clock_schedule $reports/6_1_eco_clock_before.rpt

# Offsets that came out early by more than their plan are trimmed by moving
# stages of their feed to a slower threshold flavour. Cells and wires stay.
# A swap moves the two corners by different amounts, so it is kept only
# where it brings the worse of the two corners nearer its plan. The feeds
# are dont_touch against repair, which also bars the swap, so each is
# released for its swap alone.
proc swap_kept {inst master} {
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch 1
}

# Achieved less planned offset at each corner, and the worse of the two
proc offset_misses {group pins} {
  set misses {}
  foreach scene $::env(CORNERS) corner {slow fast} {
    set offset [expr {$::eco_mean($scene) - [mean [lmap pin $pins {clock_arrival $pin core_clk $scene}]]}]
    lappend misses [expr {$offset - [planned_offset $group $corner]}]
  }
  return [list {*}$misses [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]]
}

foreach scene $::env(CORNERS) {
  set ::eco_mean($scene) [flop_mean core_clk $scene]
}
set slower {_SL _L _L _R}
set trim 3.0
dict for {group pins} [offset_groups] {
  set before [offset_misses $group $pins]
  set misses $before
  set stages [list [$block findInst clock_offset_$group]]
  for {set stage 9} {$stage > 0} {incr stage -1} {
    set feed [$block findInst clock_feed_${group}_$stage]
    if {$feed ne "NULL"} {
      lappend stages $feed
    }
  }
  foreach inst $stages {
    while {[lindex $misses 0] > $trim} {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)(_SL|_L)$} $master -> stem flavour]} {
        break
      }
      swap_kept $inst [[ord::get_db] findMaster $stem[dict get $slower $flavour]]
      set trimmed [offset_misses $group $pins]
      if {[lindex $trimmed 2] >= [lindex $misses 2]} {
        swap_kept $inst [[ord::get_db] findMaster $master]
        break
      }
      set misses $trimmed
    }
  }
  if {$misses ne $before} {
    utl::info FLW 963 [format "Offset %s trimmed from %+.1f / %+.1f to %+.1f / %+.1f ps off its plan at %s." \
      $group [lindex $before 0] [lindex $before 1] [lindex $misses 0] [lindex $misses 1] [join $::env(CORNERS) " / "]]
  }
}

report_timing_summary $reports/6_1_eco_before.rpt

# The top may bring cfg_clk to its pin up to ECO_CFG_SKEW ps early or late
# against core_clk. The check and the repair see it both ways, so that the
# paths between the two clocks keep that much more hold.
set cfg_skews [list -$::env(ECO_CFG_SKEW) $::env(ECO_CFG_SKEW)]

# Hold counts as missed below ECO_HOLD_TARGET, setup below 0
set misses 0
set hold_target $::env(ECO_HOLD_TARGET)
foreach skew $cfg_skews {
  set_clock_latency -source $skew [get_clocks cfg_clk]
  foreach scene $::env(CORNERS) {
    lassign [timing_figures $scene max] worst total failing
    incr misses $failing
    lassign [timing_figures $scene min] worst total failing
    if {$worst < $hold_target} {
      incr misses [expr {max($failing, 1)}]
    }
  }
}
unset_clock_latency -source [get_clocks cfg_clk]
set bare [llength [bare_ports]]
utl::info FLW 961 "$misses endpoints miss setup, or hold by $hold_target ps, on the extracted layout; $bare ports have no buffer."

if {$misses > 0 || $bare > 0} {
  # Pins of every net and places of every instance, to find what the repair touches
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  set places_before [dict create]
  foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
  }

  remove_fillers
  source [file join [file dirname [info script]] global_route_prepare.tcl]
  global_route -start_incremental
  foreach skew $cfg_skews {
    set_clock_latency -source $skew [get_clocks cfg_clk]
    repair_setup_and_hold
  }
  unset_clock_latency -source [get_clocks cfg_clk]
  buffer_bare_ports
  detailed_placement
  check_placement -verbose

  # Wires of nets whose pins changed or moved are taken off, so that the
  # router lays them again
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne [$inst getLocation]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 962 "Took the wires off $rerouted more nets that the repair touched."

  global_route -end_incremental
  detailed_route -output_drc $reports/6_1_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_for_corners $results/6_1_eco.spef
  report_timing_summary $reports/6_1_eco_after.rpt
}
report_clock_schedule $reports/6_1_eco_clock.rpt

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
