# Routing capacity for global routing

# The memories' obstructions cover M1 to M4, so M6 is the one horizontal
# layer across the bank row, and the router already leaves out its tracks
# under the supply straps. Holding back the platform's quarter of it for pin
# access left a few gcell edges at bank 2's east edge one track over, with
# free tracks beside them. M6 keeps a tenth back, the other layers a quarter.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M6 0.1
