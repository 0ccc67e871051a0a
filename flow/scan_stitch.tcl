# Scan chain stitching

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# First placement, without timing, only to order the chains. The pins are
# fixed, so the flow's own placement at this step has nothing to do.
global_placement -density $::env(PLACE_DENSITY)
write_db $::env(RESULTS_DIR)/3_1_place_first.odb

# Scan flops by clock
set by_clock [dict create]
foreach inst [scan_flops $block] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock [clock_root [$inst findITerm CLK]] [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A chain ends on a flop that the reset clears, so that its scan output is
# known after reset in functional use. Such a flop takes its D input from a
# gate that the domain's reset drives: the output of a reset synchronizer,
# through any buffers and inverters. The reset flop nearest the end of the
# walk moves to the end.
proc pass_through {master} {
  return [regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]
}

set ::reset_nets [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[regexp {^u_[a-z]+_reset\.u_stage2$} [string map {\\ {}} [$inst getName]]]} {
    lappend pending [[$inst findITerm QN] getNet]
  }
}
if {[llength $pending] != 3} {
  utl::error FLW 934 "Found [llength $pending] reset synchronizers, not 3."
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $::reset_nets [$net getName]]} {
    continue
  }
  dict set ::reset_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [pass_through [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}

proc reset_flop {name} {
  set block [ord::get_db_block]
  set net [[[$block findInst $name] findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {[dict exists $::reset_nets [$net getName]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![pass_through [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::reset_nets [[$iterm getNet] getName]]} {
          return 1
        }
      }
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc end_on_reset_flop {names} {
  for {set i [expr {[llength $names] - 1}]} {$i >= 0} {incr i -1} {
    if {[reset_flop [lindex $names $i]]} {
      set flop [lindex $names $i]
      return [concat [lreplace $names $i $i] [list $flop]]
    }
  }
  utl::error FLW 933 "A scan chain from [lindex $names 0] has no flop with a reset to end on."
}

# Chain c takes the clock in place c of SCAN_CHAIN_CLOCKS
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
foreach clock [dict keys $by_clock] {
  if {$clock ni $chain_clocks} {
    utl::error FLW 931 "Scan flops on $clock, which has no chain."
  }
}

# A clock with k chains is cut into k strips of equal count from west to
# east. Each strip is walked in bands 5.4 um tall from north to south,
# turning at the end of every band, so that each link joins neighbours.
set band 5.4
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all -exact $chain_clocks $clock]]
  set flops [lsort -real -index 1 [dict get $by_clock $clock]]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set keyed {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop name x y
      set row [expr {int(floor(($die_top - $y) / $band))}]
      set along [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $name $row $along]
    }
    set names {}
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend names [lindex $flop 0]
    }
    dict lappend chains $clock [end_on_reset_flop $names]
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_out"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Drivers left without loads once a scan output is taken off its tie
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Links: scan_in[c] to SI of the first flop, QN of each flop to SI of the
# next, QN of the last flop to scan_out[c]
set used [dict create]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set index [expr {[dict exists $used $clock] ? [dict get $used $clock] : 0}]
  dict set used $clock [expr {$index + 1}]
  set names [lindex [dict get $chains $clock] $index]

  set previous [port_net "scan_in\[$chain\]"]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $old
  }
  $scan_out connect $previous

  utl::info FLW 932 [format "Chain %d on %s: %d flops, from %s to %s" \
    $chain $clock [llength $names] [lindex $names 0] [lindex $names end]]
}
