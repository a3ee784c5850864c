# Global routing. The flow repairs timing again on global-route parasitics
# and then antennas, five rounds at most after each routing step. Vertical
# demand binds (the spine and the list rows block Metal1 to Metal4), so
# Metal2 keeps more of its tracks than Metal3.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export VSE_GRT_ADJUST_METAL2 = 0.3
export VSE_GRT_ADJUST_METAL3 = 0.4
export VSE_GRT_ADJUST_UPPER = 0.15

# Fill: plain fillers only, as the decap cells break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
