# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ADJUSTMENTS
# With 0.25 on every layer the global routes used M2 and M3 to 45% and M6 and M7 hardly at all, and the detailed
# router met 31,000 violations after its first pass, most of them on M2 next to the cell pins. M2 and M3 are kept
# freer for pin access, and the upper layers take the long wires.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.2
