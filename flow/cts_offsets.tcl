# Scheduled clock offsets, then timing repair on the built tree

source [file join [file dirname [info script]] layout_common.tcl]

set block [ord::get_db_block]
set ::offset_scene [lindex $::env(CORNERS) 0]
set ::offset_fast_scene [lindex $::env(CORNERS) 1]
set ::offset_buffer_master [[ord::get_db] findMaster $::env(CLOCK_OFFSET_BUFFER)]

# The feeds of the offsets start from a trunk buffer at the clock port, so
# that the port's driver takes one more input and not one for each group
set port [$block findBTerm core_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set trunk [odb::dbInst_create $block $::offset_buffer_master clock_feed_trunk]
$trunk setLocation $port_x $port_y
$trunk setPlacementStatus PLACED
[$trunk findITerm A] connect [$port getNet]
set trunk_net [odb::dbNet_create $block clock_feed_trunk_out]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net
estimate_parasitics -placement

# Tree nets of core_clk below the port, with the arrival at their drivers
set tree_nets {}
foreach {net driver} [clock_tree_nets core_clk] {
  if {$driver eq ""} {
    continue
  }
  set arrival [clock_arrival [sta::db_to_sta_pin [output_iterm $driver]] core_clk $::offset_scene]
  if {$arrival ne ""} {
    lappend tree_nets [list $net $arrival {*}[$driver getLocation]]
  }
}
set ::offset_candidates [dict create core_clk $tree_nets]

# Offset groups: each memory with its own buffer, on the pins that left the
# tree, and the insert-key register of the sorter
set groups [dict create]
set probes [dict create]
foreach pin $::memory_clock_pins {
  lassign $pin inst_name pin_name gate_name
  set name [lindex [split $inst_name .] 1]
  set memory_iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {$gate_name eq ""} {
    dict lappend groups $name $memory_iterm
  } else {
    dict lappend groups $name [[$block findInst $gate_name] findITerm CLK]
    if {![dict exists $probes $name]} {
      dict set probes $name $memory_iterm
    }
  }
}
set keys [insert_key_registers]
if {![llength $keys]} {
  utl::error FLW 954 "Found no insert-key register."
}
utl::info FLW 955 "Insert key: [llength $keys] registers, from [[lindex $keys 0] getName]."
dict set groups insert_key [lmap inst $keys {$inst findITerm CLK}]

# Each group is hung at its offset from the mean arrival at the flops, at
# both corners. The memories aim a little further early, to allow for what
# routing takes off them, and the allowance scales with the plan at the fast
# corner. The groups load the tree a little, so the mean is taken again and
# a group that has moved by more than 5 ps is hung once more.
set allowance $::env(CLOCK_OFFSET_ALLOWANCE)
set key_master [[ord::get_db] findMaster $::env(CLOCK_OFFSET_KEY_BUFFER)]
for {set round 0} {$round < 2} {incr round} {
  set mean [flop_mean core_clk $::offset_scene]
  set mean_fast [flop_mean core_clk $::offset_fast_scene]
  utl::info FLW 951 [format "core_clk flops: mean arrival %.1f ps at %s and %.1f ps at %s." \
    $mean $::offset_scene $mean_fast $::offset_fast_scene]
  dict for {group iterms} $groups {
    set plan [planned_offset $group]
    set plan_fast [planned_offset $group fast]
    set extra [expr {$group eq "insert_key" ? 0.0 : $allowance}]
    set target [expr {$mean - $plan - $extra}]
    set target_fast [expr {$mean_fast - $plan_fast - $extra * $plan_fast / $plan}]
    set probe_iterm [expr {[dict exists $probes $group] ? [dict get $probes $group] : ""}]
    set probe [sta::db_to_sta_pin [expr {$probe_iterm eq "" ? [lindex $iterms 0] : $probe_iterm}]]
    set reached [clock_arrival $probe core_clk $::offset_scene]
    set reached_fast [clock_arrival $probe core_clk $::offset_fast_scene]
    if {$reached eq "" || abs($reached - $target) > 5.0 || abs($reached_fast - $target_fast) > 5.0} {
      if {$group eq "insert_key"} {
        set offset_master $::offset_buffer_master
        set ::offset_buffer_master $key_master
        hang_at_arrival $group $iterms $target core_clk offset $target_fast $::env(CLOCK_OFFSET_KEY_REACH)
        set ::offset_buffer_master $offset_master
      } else {
        hang_at_arrival $group $iterms $target core_clk offset $target_fast "" $probe_iterm
      }
    }
  }
}

# cfg_clk is core_clk over two and the paths between them are timed, so its
# tree is brought to the same mean arrival. Its root takes a feed from the
# port that waits for the difference. The feed is built of the tree's own
# buffers, so that the trees keep together at the fast corner too: with
# SLVT buffers the cfg_clk flops came 16 ps late there, and a scan input
# into a cfg_clk flop missed hold in shift.
set core_mean [flop_mean core_clk $::offset_scene]
set cfg_mean [flop_mean cfg_clk $::offset_scene]
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_roots {}
foreach iterm [$cfg_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend cfg_roots $iterm
  }
}
set root_arrival [clock_arrival [sta::db_to_sta_pin [lindex $cfg_roots 0]] cfg_clk $::offset_scene]
utl::info FLW 956 [format "Mean arrival %.1f ps at the core_clk flops and %.1f ps at the cfg_clk flops." $core_mean $cfg_mean]
if {$core_mean - $cfg_mean > 5.0} {
  lassign [[lindex [$cfg_net getBTerms] 0] getFirstPinLocation] found port_x port_y
  dict set ::offset_candidates cfg_clk [list [list $cfg_net 0.0 $port_x $port_y]]
  set offset_master $::offset_buffer_master
  set ::offset_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  hang_at_arrival cfg_clk $cfg_roots [expr {$root_arrival + $core_mean - $cfg_mean}] cfg_clk balance
  set ::offset_buffer_master $offset_master
}

# Repair leaves the offset and balance buffers alone
foreach inst [$block getInsts] {
  if {[regexp {^clock_(offset|balance|feed)_} [$inst getName]]} {
    set_dont_touch [sta::db_to_sta_inst $inst]
  }
}

# Port budgets follow the built tree, so the constraints are read again
# before repair. The flow drops SDC_FILE after synthesis, so the path comes
# under a name of our own.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_setup_and_hold
buffer_bare_ports
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_timing_summary $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_schedule $::env(REPORTS_DIR)/4_cts_clock.rpt
