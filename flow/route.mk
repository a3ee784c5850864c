# Global routing. Antennas are repaired, five rounds at most after each
# routing step; nothing else is repaired here (see below). Vertical
# demand binds (the spine and the list rows block Metal1 to Metal4), so
# Metal2 keeps more of its tracks than Metal3.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export VSE_GRT_ADJUST_METAL2 = 0.2
export VSE_GRT_ADJUST_METAL3 = 0.3
export VSE_GRT_ADJUST_UPPER = 0.15
# In grt-4 some 37 edges still overflowed after 25 rounds, and each
# failed round of 30 only took the double-width rule off one more trunk
# net. The adjustments above leave about 10% more tracks, and what
# overflow is left goes to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The flow's repair at this step ran 834 rounds in 17 minutes for 0.12 ns
# on the expander's paths (grt-5). repair_design alone in a hook after the
# antenna repair stopped with EST-0104 (grt-6), so the step repairs nothing,
# and setup, slew and capacitance are left to the ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# Fill: plain fillers only, as the decap cells break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
