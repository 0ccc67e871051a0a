# ECO hook for laypnr: the routed layout takes on the new netlist

# update_netlist pairs registers by name and refuses to change a dont_touch
# cell or net (ECO-0017). Given the plain synthesized netlist it wants every
# scan_out tied low again, so it gets the netlist with the layout's scan
# flops and chains that eco/scan_netlist.tcl writes.
set eco_rewired_nets [update_netlist $::env(ECO_SCAN_NETLIST)]
