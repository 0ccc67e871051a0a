# Layout whose register at the end of release 2.1's thinnest path has lost its data input

foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_regs\.cfg_prb_per_frame\\?\[3\\?\]} [$inst getName]]} {
    [$inst findITerm D] disconnect
  }
}
