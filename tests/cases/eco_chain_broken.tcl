# ECO case: the scan input of one air_clk flop left open, which the chain walk must reject

set block [ord::get_db_block]
set flop [$block findInst {u_airtime.frame_hold\[9\]$_DFFE_PP_}]
[$flop findITerm SI] disconnect
puts "case: scan input of [$flop getName] left open"
