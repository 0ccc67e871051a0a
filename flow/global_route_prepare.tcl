# Routing capacity for global routing

# The memories' obstructions cover M1 to M4, so M6 is the one horizontal
# layer across the bank row, and the bank read bus crosses it towards the
# bank mux. No cell pin sits on M6 and the router already leaves out its
# tracks under the supply straps, so M6 keeps nothing back for pin access.
# Holding back a tenth of it left a gcell edge inside bank 2's pin edge one
# track over. The other layers keep the platform's quarter.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.0
