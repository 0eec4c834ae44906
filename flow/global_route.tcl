# Global routing layers

# Derate the signal layers less on M6. Its supply straps already take their tracks out
# of the grid, and the platform's flat derate counts them twice there.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
