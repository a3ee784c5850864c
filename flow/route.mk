# Global routing. Slew, capacitance, setup and hold are repaired at global
# route (see below); antennas get diodes on the global routes at the start
# of detailed routing (flow/drt.mk) and in the ECO stage. Vertical demand
# binds (the spine and the list rows block Metal1 to Metal4), so
# Metal2 keeps more of its tracks than Metal3.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export VSE_GRT_ADJUST_METAL2 = 0.1
export VSE_GRT_ADJUST_METAL3 = 0.2
export VSE_GRT_ADJUST_UPPER = 0.1
# In grt-4 some 37 edges still overflowed after 25 rounds, and each
# failed round of 30 only took the double-width rule off one more trunk
# net. The adjustments above leave about 10% more tracks, and what
# overflow is left goes to the detailed router. On the RTL with the
# expander's paired stack registers some 400 edges still overflowed after
# 20 rounds at 0.2, 0.3 and 0.15 (grt-7), between the south-west clock root,
# the slot fence and the two south-west macros, so each layer keeps a
# further 10% or so.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# Global routing is the block's own step (flow/grt.tcl): route, repair
# slew and capacitance, setup bounded to VSE_GRT_SETUP_ITERATIONS rounds and
# hold on global-route parasitics, legalize and route the whole block again.
# Without repair here the routed block kept 2,160 slew misses (signoff-1);
# the flow's own step does not finish on a route with overflow left (grt-8,
# grt-9).
# Setup is repaired with 0.15 ns of margin, the gap between grt-13's
# global-route figure (-0.232 ns) and the extraction of its route (route-8,
# -0.381 ns), so that detailed routing starts with setup met
export VSE_GRT_SETUP_MARGIN = 0.15
export VSE_GRT_SETUP_ITERATIONS = 1000
# The hold round after the second route is bounded: the first round spent
# 800 of its 870 iterations on one endpoint that it could not mend (grt-11)
export VSE_GRT_HOLD_ITERATIONS = 300
export VSE_GRT_ANTENNA_ITERATIONS = 0

# Fill: plain fillers only, as the decap cells break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
