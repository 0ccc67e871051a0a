# Scan flop swap

# Each DFFHQNx<n> becomes the SDFHx<n> of its flavour. SDFH has QN only,
# as DFFHQN, so the function is kept and every scan stage inverts. The two
# cells have different pin sets, which swapMaster refuses, so each flop is
# built anew under its own name.

source [file join [file dirname [info script]] scan_common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set flops [scan_flops $block]
set synchronizers [synchronizer_stages $flops]

set swapped 0
set kept {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $synchronizers $name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend kept $name
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 921 "No SDFHx${drive}_ASAP7_75t_$flavour for $name."
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}.unscanned"
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

utl::info FLW 922 "Swapped $swapped flops for scan flops; [llength $kept] stay out of the chains."
foreach name [lsort -dictionary $kept] {
  set inst [$block findInst $name]
  if {[dict exists $synchronizers $name]} {
    set reason [dict get $synchronizers $name]
  } elseif {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
    set reason "asynchronous set or reset"
  } else {
    set reason "no scan equivalent"
  }
  utl::info FLW 923 "  [format %-60s $name] [[$inst getMaster] getName], $reason"
}

write_db $::env(RESULTS_DIR)/3_0_scan_swap.odb
