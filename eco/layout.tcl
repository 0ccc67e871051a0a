# Functional ECO of release 1.1 on the routed 1.0 layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set eco_dir [file dirname [info script]]
source [file join $eco_dir .. flow layout_common.tcl]
source [file join $eco_dir .. flow scan_common.tcl]
source [file join $eco_dir eco_common.tcl]
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc extract_for_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

proc inst_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set state [$net getName] [net_pins $net]
    }
  }
  return $state
}

# Clock nets from the clock ports through buffers, inverters and clock gates,
# each with its driver and its sinks
proc clock_tree_state {} {
  set block [ord::get_db_block]
  set state [dict create]
  set pending {}
  foreach port {core_clk cfg_clk air_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $state [$net getName]]} {
      continue
    }
    set driver [driver_of $net]
    set driver_state [expr {$driver eq "NULL" ? "port" : [list [[$driver getInst] getName] \
      [[[$driver getInst] getMaster] getName] [[$driver getInst] getLocation]]}]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master] || ([string match "ICG*" $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend pending [output_net $inst]
      }
    }
    dict set state [$net getName] [list $driver_state [lsort $sinks]]
  }
  return $state
}

# Start
set start_insts [inst_state]
set start_nets [net_state]
set start_clock [clock_tree_state]

# Nets that feed clock and scan enable pins of registers at the start. Only
# these are leaves for the new registers: update_netlist hangs new registers
# on nets of its own choice, some of which feed only clock gates.
set start_leaf_nets [dict create CLK {} SE {}]
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  foreach pin {CLK SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set start_leaf_nets $pin [[$iterm getNet] getName] 1
    }
  }
}
set start_chains [dict create]
for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  dict set start_chains $chain 1
}

# The new logic
remove_fillers
source [file join $eco_dir .. flow global_route_prepare.tcl]
global_route -start_incremental
source $::env(ECO_NETLIST_HOOK)

# A new cell may take the name of a 1.0 cell that the netlist removed, since
# the two syntheses number their gates alike. Such a cell is renamed, so that
# every name of the start stands for the start's own cell.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    continue
  }
  lassign [dict get $start_insts $name] master location
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    set new_name "eco_$name"
    while {[$block findInst $new_name] ne "NULL"} {
      set new_name "eco_$new_name"
    }
    $inst rename $new_name
    incr renamed
  }
}
utl::info FLW 1006 "$renamed new cells renamed off the names of removed 1.0 cells."

# A case in tests/cases may change the layout once the new netlist is in
if {[info exists ::env(ECO_EDIT)] && $::env(ECO_EDIT) ne ""} {
  source $::env(ECO_EDIT)
}

set removed_clock {}
dict for {net entry} $start_clock {
  lassign [lindex $entry 0] driver
  if {$driver ne "port" && [$block findInst $driver] eq "NULL"} {
    lappend removed_clock $driver
  }
}
if {[llength $removed_clock]} {
  utl::error FLW 985 "The new netlist took [llength $removed_clock] clock tree cells away, such as [lindex $removed_clock 0]."
}

# New registers, with the clock that the netlist gives each
set new_registers [dict create]
set channel [open $::env(ECO_NEW_REGISTERS)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] name kind source parity
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 986 "The new register $name is not in the layout."
  }
  dict set new_registers $name [list $kind $source $parity]
}
close $channel
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]] && ![dict exists $start_insts [$inst getName]] && ![dict exists $new_registers [$inst getName]]} {
    utl::error FLW 987 "Register [$inst getName] came in, but the netlist does not list it as new."
  }
}
utl::info FLW 988 "[dict size $new_registers] new registers."

# Scan flops in place of the new plain flops, as in the scan swap of the
# flow. A synchronizer stage stays out of the chains.
set synchronizers [synchronizer_stages [scan_flops $block]]
set scanned {}
set unscanned {}
dict for {name entry} $new_registers {
  set inst [$block findInst $name]
  if {[dict exists $synchronizers $name]} {
    lappend unscanned "$name ([dict get $synchronizers $name])"
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend unscanned "$name ([[$inst getMaster] getName], no scan equivalent)"
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  $inst rename "${name}.unscanned"
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus PLACED
  odb::dbInst_destroy $inst
  lappend scanned $name
}
global_connect
utl::info FLW 989 "[llength $scanned] new flops made scan flops, [llength $unscanned] stay out of the chains."
foreach entry $unscanned {
  utl::info FLW 990 "  $entry"
}

# Placement of the new cells, with every cell of the start locked
dict for {name entry} $start_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# Clock: each new register goes onto the leaf net of its own clock whose
# nearest pin is closest to it. A leaf fed registers at the start. Nets
# driven by dont_touch cells (the offset groups) and behind an odd number of
# inverters are left out. The scan enable of each new scan flop is taken
# from its buffer tree in the same way.
proc tree_leaves {root pin} {
  set leaves {}
  set pending [list $root 0]
  set seen [dict create]
  while {[llength $pending]} {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|CKBUF)} $master]} {
        lappend pending [output_net $inst] $parity
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [output_net $inst] [expr {1 - $parity}]
      }
    }
    set feeds_registers [dict exists [dict get $::start_leaf_nets $pin] [$net getName]]
    if {$feeds_registers && ($driver eq "NULL" || ![[$driver getInst] isDoNotTouch])} {
      lappend leaves [list $net $parity]
    }
  }
  return $leaves
}

# Leaf net of the given parity with a pin nearest to an instance, and the distance
proc nearest_leaf {leaves parity inst} {
  lassign [inst_center $inst] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_parity
    if {$leaf_parity != $parity} {
      continue
    }
    set distance [distance_to_net $x $y $net]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return $best
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_to_net {x y net} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set dbu [$block getDbUnitsPerMicron]
set clock_leaf [dict create]
dict for {name entry} $new_registers {
  lassign $entry kind source parity
  set inst [$block findInst $name]
  if {$kind eq "port"} {
    set root [[$block findBTerm $source] getNet]
  } else {
    set gate [$block findInst $source]
    if {$gate eq "NULL"} {
      utl::error FLW 991 "$name is clocked by $source, which the layout does not have."
    }
    set root [output_net $gate]
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  set best [nearest_leaf [tree_leaves $root CLK] $parity $inst]
  if {$best eq ""} {
    utl::error FLW 992 "No leaf net of $source can take $name."
  }
  lassign $best leaf distance
  $clock_pin connect $leaf
  dict set clock_leaf $name [list [$leaf getName] [expr {$distance / double($dbu)}]]
}

# Scan: each new scan flop goes into the link of a chain of its clock where
# it adds the least wire. A link into a scan output is left alone, so that
# every chain still ends on the flop that the reset clears, which is no
# synchronizer stage.
proc chain_links {chain} {
  set block [ord::get_db_block]
  set links {}
  lassign [walk_back [[$block findBTerm "scan_out\[$chain\]"] getNet]] source parity
  while {![string match "scan_in*" $source]} {
    set inst [$block findInst $source]
    lassign [walk_back [[$inst findITerm SI] getNet]] previous parity
    lappend links [list $previous $source]
    set source $previous
  }
  return $links
}

proc place_of {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return [inst_center $inst]
  }
  lassign [[$block findBTerm $name] getFirstPinLocation] found x y
  return [list $x $y]
}

proc span {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chains [dict create]
set chain_clock [dict create]
foreach chain [dict keys $start_chains] {
  set links [chain_links $chain]
  dict set chains $chain $links
  set first [$block findInst [lindex [lindex $links end] 1]]
  dict set chain_clock $chain [clock_root [$first findITerm CLK]]
}

set scan_report {}
set enable_leaves [tree_leaves [[$block findBTerm scan_en] getNet] SE]
foreach name $scanned {
  set inst [$block findInst $name]
  lassign [nearest_leaf $enable_leaves 0 $inst] enable
  if {$enable eq ""} {
    utl::error FLW 1002 "No net of the scan enable tree can take $name."
  }
  [$inst findITerm SE] connect $enable
  set clock [clock_root [$inst findITerm CLK]]
  set here [inst_center $inst]
  set best ""
  dict for {chain links} $chains {
    if {[dict get $chain_clock $chain] ne $clock} {
      continue
    }
    foreach link $links {
      lassign $link previous next
      set cost [expr {[span [place_of $previous] $here] + [span $here [place_of $next]] - [span [place_of $previous] [place_of $next]]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $previous $next]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 993 "No chain on $clock can take $name."
  }
  lassign $best cost chain previous next
  set next_inst [$block findInst $next]
  set scan_in [[$next_inst findITerm SI] getNet]
  [$next_inst findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_in
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block "$name.scan_out"]
    [$inst findITerm QN] connect $out
  }
  [$next_inst findITerm SI] connect $out
  set links [dict get $chains $chain]
  set index [lsearch -exact $links [list $previous $next]]
  dict set chains $chain [lreplace $links $index $index [list $previous $name] [list $name $next]]
  lappend scan_report [format "%-50s chain %d, between %s and %s, %.1f um more" $name $chain $previous $next [expr {$cost / double($dbu)}]]
}

# Wires come off every net whose pins changed or whose cells moved, and the
# router lays them again
proc touched_nets {before_insts before_nets} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
      lappend touched $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $before_insts [$inst getName]] || [lindex [dict get $before_insts [$inst getName]] 1] ne [$inst getLocation]} {
        lappend touched $net
        break
      }
    }
  }
  return $touched
}

proc route_touched {before_insts before_nets stem} {
  set touched [touched_nets $before_insts $before_nets]
  set destroyed 0
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 994 "$stem: [llength $touched] nets touched, wires taken off $destroyed of them."
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set channel [open $drc_report]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$violations == 0 && [file size $drc_report] > 0} {
    utl::error FLW 1005 "Found no violation in the router's report [file tail $drc_report], which is not empty."
  }
  dict set ::router_violations $stem $violations
  if {$violations > 0} {
    utl::warn FLW 1004 "$stem: the router left $violations violations."
  }
  return [lmap net $touched {$net getName}]
}

set router_violations [dict create]

set rerouted [route_touched $start_insts $start_nets 6_1_eco_logic]
write_db $results/6_1_eco_logic.odb

# Timing on the extracted layout, repaired as in the 1.0 ECO where setup
# misses or hold is under ECO_HOLD_TARGET. The new logic's nets have not
# been through the placement's repair of slew and capacitance, so that runs
# too where a limit is broken. The cells of the start are dont_touch for the
# repair, so that only new cells and buffers change.
proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all {\(VIOLATED\)} $text]
}

define_process_corner -ext_model_index 0 X
extract_for_corners $results/6_1_eco.spef
report_timing_summary $reports/6_1_eco_before.rpt

set misses 0
set hold_target $::env(ECO_HOLD_TARGET)
foreach scene $::env(CORNERS) {
  lassign [timing_figures $scene max] worst total failing
  incr misses $failing
  lassign [timing_figures $scene min] worst total failing
  if {$worst < $hold_target} {
    incr misses [expr {max($failing, 1)}]
  }
}
set bare [llength [bare_ports]]
set limits [limit_violations]
utl::info FLW 995 "$misses endpoints miss setup, or hold by $hold_target ps, after the logic change; $limits pins break a slew, capacitance or fanout limit; $bare ports have no buffer."

if {$misses > 0 || $limits > 0 || $bare > 0} {
  set before_insts [inst_state]
  set before_nets [net_state]
  dict for {name entry} $start_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  global_route -start_incremental

  # Sign-off's extraction gave the new nets up to 6% more slew than this
  # session's (0.3396 ns against the 0.32 ns limit on 10 pins, run 28), so the
  # repair keeps a margin of its own.
  set ::env(SLEW_MARGIN) 15
  repair_design_helper
  source $::env(ECO_REPAIR_HOOK)
  buffer_bare_ports
  detailed_placement
  check_placement -verbose
  dict for {name entry} $start_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch [lindex $entry 3]
    }
  }
  set rerouted [lsort -unique [concat $rerouted [route_touched $before_insts $before_nets 6_1_eco_repair]]]
}

# Fill, and the start's cells back to their own status
filler_placement $::env(FILL_CELLS)
global_connect
dict for {name entry} $start_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![is_physical_only [$inst getMaster]]} {
    $inst setPlacementStatus [lindex $entry 2]
  }
}
check_placement -verbose

extract_for_corners $results/6_1_eco.spef
report_timing_summary $reports/6_1_eco_after.rpt
report_clock_schedule $reports/6_1_eco_clock.rpt
set limits [limit_violations]
if {$limits > 0} {
  utl::warn FLW 1003 "$limits pins still break a slew, capacitance or fanout limit."
}

# Clock arrival of each new register against the mean of its clock's flops
set clock_report {}
set means [dict create]
dict for {name entry} $clock_leaf {
  lassign $entry leaf distance
  set pin [sta::db_to_sta_pin [[$block findInst $name] findITerm CLK]]
  set clock [clock_root [[$block findInst $name] findITerm CLK]]
  set offsets {}
  foreach scene $::env(CORNERS) {
    if {![dict exists $means $clock $scene]} {
      dict set means $clock $scene [flop_mean $clock $scene]
    }
    lappend offsets [format %+.1f [expr {[clock_arrival $pin $clock $scene] - [dict get $means $clock $scene]}]]
  }
  lappend clock_report [format "%-46s %-26s %4.1f um  %s ps" $name $leaf $distance [join $offsets " / "]]
}

# The clock tree keeps every cell, place and sink, and gains only the new
# registers' clock pins
set final_clock [clock_tree_state]
set added_sinks 0
dict for {net entry} $start_clock {
  lassign $entry driver sinks
  if {![dict exists $final_clock $net]} {
    utl::error FLW 996 "Clock net $net is gone."
  }
  lassign [dict get $final_clock $net] final_driver final_sinks
  if {$final_driver ne $driver} {
    utl::error FLW 997 "The driver of clock net $net changed from $driver to $final_driver."
  }
  foreach sink $sinks {
    if {$sink ni $final_sinks} {
      utl::error FLW 998 "Clock net $net lost $sink."
    }
  }
  foreach sink $final_sinks {
    if {$sink ni $sinks} {
      if {![dict exists $new_registers [lindex [split $sink /] 0]]} {
        utl::error FLW 999 "Clock net $net gained $sink, which is no new register."
      }
      incr added_sinks
    }
  }
}
if {[dict size $final_clock] != [dict size $start_clock]} {
  utl::error FLW 1000 "The clock tree has [dict size $final_clock] nets, and had [dict size $start_clock]."
}

# Every chain still runs from its scan input to its scan output
set chain_report {}
set chain_flops 0
foreach chain [dict keys $start_chains] {
  set links [chain_links $chain]
  incr chain_flops [llength $links]
  lappend chain_report [format "chain %d: %d flops" $chain [llength $links]]
}

# Size of the ECO against the start, fill apart
set final_insts [inst_state]
set counts [dict create added 0 removed 0 resized 0 moved 0 fill_before 0 fill_after 0]
set added_masters [dict create]
set removed_masters [dict create]
set removed_names {}
dict for {name entry} $start_insts {
  if {[is_physical_only [$db findMaster [lindex $entry 0]]]} {
    dict incr counts fill_before
    continue
  }
  if {![dict exists $final_insts $name]} {
    dict incr counts removed
    dict incr removed_masters [lindex $entry 0]
    lappend removed_names $name
    continue
  }
  set final [dict get $final_insts $name]
  if {[lindex $final 0] ne [lindex $entry 0]} {
    dict incr counts resized
  }
  if {[lindex $final 1] ne [lindex $entry 1]} {
    dict incr counts moved
  }
}
dict for {name entry} $final_insts {
  if {[is_physical_only [$db findMaster [lindex $entry 0]]]} {
    dict incr counts fill_after
  } elseif {![dict exists $start_insts $name]} {
    dict incr counts added
    dict incr added_masters [lindex $entry 0]
  }
}

set channel [open $reports/6_1_eco_size.rpt w]
puts $channel "Cells added    [dict get $counts added]"
puts $channel "Cells removed  [dict get $counts removed]"
puts $channel "Cells resized  [dict get $counts resized]"
puts $channel "Cells moved    [dict get $counts moved]"
puts $channel "Fill cells     [dict get $counts fill_before] before, [dict get $counts fill_after] after"
puts $channel "Nets rerouted  [llength $rerouted]"
puts $channel "Router         [join [lmap {stem count} $router_violations {format "%d violations left by %s" $count $stem}] {, }]"
puts $channel "New registers  [dict size $new_registers], [llength $scanned] in scan chains"
puts $channel "Clock sinks    $added_sinks added, [dict size $start_clock] clock nets as before"
puts $channel "Scan chains    $chain_flops flops: [join $chain_report {, }]"
puts $channel "\nAdded by cell"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $added_masters] {
  puts $channel [format "  %-28s %5d" $master $count]
}
puts $channel "\nRemoved by cell"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $removed_masters] {
  puts $channel [format "  %-28s %5d" $master $count]
}
puts $channel "\nRemoved cells"
foreach name [lsort -dictionary $removed_names] {
  puts $channel "  $name"
}
puts $channel "\nClock leaves of the new registers: distance to the nearest pin, arrival against the mean at [join $::env(CORNERS) { / }]"
foreach line $clock_report {
  puts $channel "  $line"
}
puts $channel "\nScan links of the new flops"
foreach line $scan_report {
  puts $channel "  $line"
}
close $channel
utl::info FLW 1001 "ECO: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts resized] resized, [dict get $counts moved] moved, [llength $rerouted] nets rerouted."

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
