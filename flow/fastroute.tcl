set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# M6 is the only horizontal layer over the macro band and has no pins to reach there, so it keeps
# less for detailed routing. At 0.25 it was one track in nine over at the outer stacks.
set_global_routing_layer_adjustment M6 0.15

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
