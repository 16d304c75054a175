# The strip carries every pod's packet and configuration buses side by side, so the top
# keeps more of Metal2 and Metal3 than the pod does; at the pod's 0.65 and 0.5 global
# routing overflowed in 14,000 tiles along the strip
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The clock trunks are timed on Metal5, where a 900 um stage costs about 0.02 ns of wire,
# so clock nets are kept to Metal4 and Metal5
set_routing_layers -clock Metal4-Metal5
