# Placement. Timing-driven placement is off, as the scan chains are stitched
# into the placed design (IHP). Chains are stitched after global placement.
# Cells fill about a third of the core's free area. A low target density
# spreads the hub, whose tightly packed edges of the slot-table fence
# overflowed in global routing at 0.62 (grt-2).
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_gp.tcl
# A buffer in front of each SRAM pin whose driver or capture register stands
# further away than the reach (flow/sram_pins.tcl)
export VSE_SRAM_PIN_REACH = 100
export VSE_SRAM_PIN_BUFFER = sg13g2_buf_2
export VSE_SRAM_DOUT_BUFFER = sg13g2_buf_4
# Setup repair before legalization, with some margin for the clock tree's
# skew, which the tree script holds to 0.3 ns or so
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export VSE_PLACE_SETUP_MARGIN = 0.2
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_legal.tcl
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
