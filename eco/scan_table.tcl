# Registers and scan chains of the routed layout, as a table for the ECO netlist

source [file join [file dirname [info script]] eco_common.tcl]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
set block [ord::get_db_block]

set table [open $::env(ECO_SCAN_TABLE) w]
set registers 0
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]]} {
    puts $table [join [list register [register_key [$inst getName]] [$inst getName] [[$inst getMaster] getName]] "\t"]
    incr registers
  }
}

# Each chain walked back from its scan output. A link keeps the parity of the
# inverters between the previous flop's QN and the next scan input.
set chains 0
set flops 0
while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
  set chain $chains
  lassign [walk_back [[$block findBTerm "scan_out\[$chain\]"] getNet]] source parity
  set links [list [list out $parity]]
  while {$source ne "scan_in\[$chain\]"} {
    set inst [$block findInst $source]
    if {$inst eq "NULL" || ![is_scan_flop [$inst getMaster]]} {
      utl::error FLW 971 "Chain $chain runs into $source, which is neither a scan flop nor its scan input."
    }
    lassign [walk_back [[$inst findITerm SI] getNet]] previous parity
    lappend links [list $source $parity]
    set source $previous
    if {[llength $links] > 100000} {
      utl::error FLW 972 "Chain $chain does not end."
    }
  }
  foreach link [lreverse $links] {
    lassign $link name parity
    if {$name eq "out"} {
      puts $table [join [list out $chain $parity] "\t"]
    } else {
      puts $table [join [list chain $chain $name $parity] "\t"]
      incr flops
    }
  }
  incr chains
}
close $table

if {$chains == 0} {
  utl::error FLW 973 "The layout has no scan_out\[0\]."
}
utl::info FLW 974 "$registers registers and $chains chains of $flops flops written to [file tail $::env(ECO_SCAN_TABLE)]."
