# Global-route capacity by layer. Metal2 carries most pin access, so it is
# held back furthest to leave the detailed router room; the upper layers
# take the long wires.
set_global_routing_layer_adjustment Metal2 $::env(VSE_GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(VSE_GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(VSE_GRT_ADJUST_UPPER)
