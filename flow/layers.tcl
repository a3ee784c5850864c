# Signals on Metal2 to Metal5; Metal1 only for pin access, TopMetal1 for the
# grid. Clock nets on Metal4 and Metal5, with about a quarter of Metal2's
# and two fifths of Metal3's resistance: left to Metal2 and Metal3, the H-tree's trunk nets
# (about 1,300 um each) read twice their placement estimate on grt-16's
# global routes, and the tree's insertion rose from 2.63 to 3.16 ns.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(VSE_CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
