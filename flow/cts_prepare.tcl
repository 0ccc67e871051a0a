# Clock tree preparation

source [file join [file dirname [info script]] layout_common.tcl]

# The platform's clock wire values are those of a thin layer (51 ohm/um).
# The tree is routed on M5 and above, so it is estimated with M5.
set_wire_rc -clock -layer M5

# The memories' clock pins leave their net while the tree is built and are
# put back with their offsets afterwards. Left on, they would join the tree
# as sinks and be balanced to the flops. A memory clock behind a clock gate
# keeps its gate, and the gate's clock input leaves the tree instead. The
# RTL's gate is the smallest, whose output took 170 ps and a 380 ps slew
# into a memory's clock pin at the slow corner, so it is sized up.
set ::memory_clock_pins {}
set gates 0
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MEMORY_CELL)]
foreach iterm [memory_clock_iterms] {
  set gate [clock_gate_of $iterm]
  if {$gate eq "NULL"} {
    lappend ::memory_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] ""]
    $iterm disconnect
  } else {
    lappend ::memory_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gate getName]]
    [$gate findITerm CLK] disconnect
    $gate swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 941 "Took [llength $::memory_clock_pins] memory clock pins off the tree, $gates of them behind their clock gates."

# Port buffers stay as placed, with their nets. Repair may otherwise fold
# one into the logic behind it, and every switching port must meet a buffer
# first. Ports that placement has already left bare get one after repair.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set_dont_touch [sta::db_to_sta_inst $inst]
    set_dont_touch [sta::db_to_sta_net $net]
    incr port_buffers
  }
}
utl::info FLW 942 "Kept $port_buffers port buffers out of repair."
