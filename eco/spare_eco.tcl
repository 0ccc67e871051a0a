# Metal-only ECO on the routed layout: a patch of spare cells, then the changed nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set eco_dir [file dirname [info script]]
source [file join $eco_dir .. flow layout_common.tcl]
source [file join $eco_dir .. flow scan_common.tcl]
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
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
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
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

# Clock nets from the clock ports through buffers, inverters and clock gates, each with its driver and sinks
proc clock_tree_state {} {
  set block [ord::get_db_block]
  set state [dict create]
  set pending {}
  foreach port {core_clk cfg_clk air_clk scan_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $state [$net getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master] || ([string match "ICG*" $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend pending [output_net $inst]
      }
    }
    dict set state [$net getName] [lsort $sinks]
  }
  return $state
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# Length and extent of each net's wires, to count the nets that the router changed besides the patch's
proc wire_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      set box [$wire getBBox]
      dict set state [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $state
}

# Start
set start_wires [wire_state]
set start_insts [inst_state]
set start_nets [net_state]
set start_clock [clock_tree_state]

# Spare cells: name, master, and whether it is free (every input on a tie net, the output driving nothing)
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match "TIELO*" [[[$driver getInst] getMaster] getName]]}]
}

proc is_free_spare {inst} {
  if {![string match "spare_*" [$inst getName]] || [string match "*_tie" [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {![tie_net $net]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc free_spares {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    if {[is_free_spare $inst]} { set inst } else { continue }
  }]
}
set spares_before [llength [free_spares]]

# The patch: each call is kept, then applied in order
set ::patch_gates {}
set ::patch_loads {}
set ::patch_nets {}

proc spare_gate {name master pins} {
  lappend ::patch_gates [list $name $master $pins]
}

proc move_load {load from to} {
  lappend ::patch_loads [list $load $from $to]
}

proc expect_net {net pin} {
  lappend ::patch_nets [list $net $pin]
}

source $::env(ECO_PATCH)

# A pin of the patch is {instance pin}, where the instance is a cell of the start or a gate of the patch
set ::placed [dict create]

proc patch_inst {name} {
  if {[dict exists $::placed $name]} {
    return [dict get $::placed $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1101 "The patch names $name, which is neither a cell of the layout nor a placed patch gate."
  }
  return $inst
}

proc patch_iterm {pin} {
  lassign $pin name mterm
  set iterm [[patch_inst $name] findITerm $mterm]
  if {$iterm eq "NULL"} {
    utl::error FLW 1102 "$name has no pin $mterm."
  }
  return $iterm
}

proc patch_net {pin} {
  set net [[patch_iterm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1103 "[join $pin /] is on no net."
  }
  return $net
}

foreach entry $::patch_nets {
  lassign $entry name pin
  set net [$block findNet $name]
  if {$net eq "NULL" || [patch_net $pin] ne $net} {
    utl::error FLW 1104 "Net $name is not on [join $pin /] as the patch expects."
  }
}

# Each gate takes the free spare of its master nearest the median of the pins it joins: its sources, and
# the loads that move to it. Gates are chosen from the last, so that a gate that feeds another counts the
# other's place, then connected in the patch's order.
global_route -start_incremental
set used {}
foreach entry [lreverse $::patch_gates] {
  lassign $entry name master_name pins
  set points {}
  dict for {mterm source} $pins {
    if {[dict exists $::placed [lindex $source 0]] || [$block findInst [lindex $source 0]] ne "NULL"} {
      lappend points [inst_center [patch_inst [lindex $source 0]]]
    }
  }
  foreach load $::patch_loads {
    lassign $load pin from to
    if {[lindex $to 0] eq $name} {
      lappend points [inst_center [patch_inst [lindex $pin 0]]]
    }
  }
  foreach other $::patch_gates {
    lassign $other other_name other_master other_pins
    dict for {mterm source} $other_pins {
      if {[lindex $source 0] eq $name && [dict exists $::placed $other_name]} {
        lappend points [inst_center [dict get $::placed $other_name]]
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 1116 "The patch gives $name no pin in the layout to be placed by."
  }
  set target {}
  foreach axis {0 1} {
    set values [lsort -integer [lmap point $points {lindex $point $axis}]]
    set count [llength $values]
    lappend target [expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2}]
  }

  set best ""
  foreach inst [free_spares] {
    if {[[$inst getMaster] getName] ne $master_name || $inst in $used} {
      continue
    }
    set distance [span [inst_center $inst] $target]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 1105 "No free spare $master_name is left for $name."
  }
  lassign $best spare distance
  lappend used $spare
  dict set ::placed $name $spare
  dict set gate_target $name [list $target $distance]
}

# Inputs off their tie nets and onto their sources, and a net of its own on each output. Spares and their
# tie nets are dont_touch against repair, which also bars these edits, so that is lifted for the used ones.
foreach entry $::patch_gates {
  lassign $entry name master_name pins
  set spare [dict get $::placed $name]
  $spare setDoNotTouch 0
  dict for {mterm source} $pins {
    set net [patch_net $source]
    set iterm [$spare findITerm $mterm]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
  }
  set output [output_iterm $spare]
  if {[$output getNet] ne "NULL"} {
    $output disconnect
  }
  set net_name "eco_$name"
  if {[$block findNet $net_name] ne "NULL"} {
    utl::error FLW 1106 "Net $net_name is in the layout already."
  }
  $output connect [odb::dbNet_create $block $net_name]
}

# Loads onto their new sources
foreach entry $::patch_loads {
  lassign $entry pin from to
  set iterm [patch_iterm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net ne [patch_net $from]} {
    utl::error FLW 1107 "[join $pin /] is not on the net of [join $from /], as the patch expects."
  }
  $iterm disconnect
  $iterm connect [patch_net $to]
}

# A cell of the start whose output now drives nothing stays placed, its inputs tied as a spare's
set idle {}
foreach inst [$block getInsts] {
  if {[is_physical_only [$inst getMaster]] || [string match "spare_*" [$inst getName]]} {
    continue
  }
  set output [output_iterm $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
      && [llength [dict get $start_nets [$net getName]]] > 1} {
    lappend idle $inst
  }
}
if {[llength $idle]} {
  set ties [lmap inst [$block getInsts] {
    if {[string match "spare_*_tie" [$inst getName]]} { set inst } else { continue }
  }]
  foreach inst $idle {
    set here [inst_center $inst]
    set tie [lindex [lsort -command [list apply {{here a b} {
      expr {[span [inst_center $a] $here] - [span [inst_center $b] $here]}
    }} $here] $ties] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
        $iterm disconnect
        $iterm connect [output_net $tie]
      }
    }
    utl::info FLW 1108 "[$inst getName] drives nothing now, and its inputs are tied by [$tie getName]."
  }
}

# Wires come off every net whose pins changed, and the router lays them again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set rerouted [lsort [lmap net $touched {$net getName}]]
utl::info FLW 1109 "[llength $touched] nets changed: [join $rerouted {, }]."
global_route -end_incremental
set drc_report $reports/6_1_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
if {$violations == 0 && [file size $drc_report] > 0} {
  utl::error FLW 1110 "Found no violation in the router's report [file tail $drc_report], which is not empty."
}
if {$violations > 0} {
  utl::warn FLW 1111 "The router left $violations violations."
}

# Nets whose wires changed, beside the patch's own
set final_wires [wire_state]
set moved_wires {}
dict for {name entry} $start_wires {
  if {$name ni $rerouted && (![dict exists $final_wires $name] || [dict get $final_wires $name] ne $entry)} {
    lappend moved_wires $name
  }
}
utl::info FLW 1117 "[llength $moved_wires] other nets changed their wires: [join [lrange $moved_wires 0 19] {, }]."

# Every cell of the start keeps its master, place and orientation, fill included, and none is added
set final_insts [inst_state]
if {[dict size $final_insts] != [dict size $start_insts]} {
  utl::error FLW 1112 "The layout has [dict size $final_insts] cells, and had [dict size $start_insts]."
}
dict for {name entry} $start_insts {
  if {![dict exists $final_insts $name] || [lrange [dict get $final_insts $name] 0 2] ne [lrange $entry 0 2]} {
    utl::error FLW 1113 "Cell $name changed its master or place."
  }
}

# The clock tree keeps every net, driver and sink
if {[clock_tree_state] ne $start_clock} {
  utl::error FLW 1114 "The clock tree changed."
}

# Timing on the extracted layout
define_process_corner -ext_model_index 0 X
extract_for_corners $results/6_1_eco.spef
report_timing_summary $reports/6_1_eco_timing.rpt
set channel [open $reports/6_1_eco_paths.rpt w]
foreach scene $::env(CORNERS) {
  foreach side {max min} {
    dict for {name spare} $::placed {
      puts $channel "Through $name ([$spare getName]) at $scene, $side"
      with_output_to_variable text [list report_checks -scenes $scene -path_delay $side \
        -through [get_pins "[$spare getName]/[[[output_iterm $spare] getMTerm] getName]"] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1]
      puts $channel $text
    }
  }
}
close $channel

# Spares used and left
set channel [open $reports/6_1_eco_spares.rpt w]
puts $channel "Spares used: [dict size $::placed] of $spares_before free"
puts $channel [format "%-12s %-16s %-22s %9s %9s %-18s %12s  %s" gate spare master x_um y_um drives target_um pins]
dict for {name spare} $::placed {
  lassign [inst_center $spare] x y
  lassign [dict get $gate_target $name] target distance
  set net [output_net $spare]
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] } else { continue }
  }]
  puts $channel [format "%-12s %-16s %-22s %9s %9s %-18s %12s  %s" $name [$spare getName] [[$spare getMaster] getName] \
    [um $x] [um $y] [$net getName] [um $distance] [join $loads " "]]
}
set left [dict create]
foreach inst [free_spares] {
  dict incr left [[$inst getMaster] getName]
}
puts $channel "\nSpares left: [llength [free_spares]]"
foreach master [lsort [dict keys $left]] {
  puts $channel [format "  %-24s %4d" $master [dict get $left $master]]
}
puts $channel "\nCells tied as new spares: [llength $idle]"
foreach inst $idle {
  puts $channel "  [$inst getName] [[$inst getMaster] getName]"
}
puts $channel "\nNets rerouted: [llength $rerouted]"
foreach name $rerouted {
  puts $channel "  $name"
}
puts $channel "\nOther nets whose wires the router changed: [llength $moved_wires]"
foreach name $moved_wires {
  puts $channel "  $name"
}
puts $channel "\nRouter violations left: $violations"
close $channel
utl::info FLW 1115 "ECO: [dict size $::placed] spares used, [llength $rerouted] nets rerouted, $violations router violations, no cell added, moved or resized."

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
