# Clock tree. flow/clock_tree.tcl builds the tree of clk in the hook before
# the tree builder, which makes only those of am_clk and cfg_clk. The kit's
# fanout limit of 8 binds every clock net, and leaf buffers stand between
# the clock gates and the registers, which the gate alone would drive over
# the clock pin slew limit.
export VSE_CLOCK_FANOUT = 8
export VSE_CLOCK_LEAF_DIAMETER = 200
export VSE_CLOCK_GATE_FANOUT = 8
export VSE_CLOCK_GATE_DIAMETER = 300
export VSE_CLOCK_TREE_LEVELS = 2
export VSE_CLOCK_REPEATER_DISTANCE = 800
export VSE_CLOCK_TOLERANCE = 0.12
# The double-width rule on trunk nets is off. With the clock on Metal4 and
# Metal5 (flow/layers.tcl) the wide trunks crowded the horizontal Metal5
# tracks over the word-end unit: grt-17 ended with 7 overflowed edges and
# each of its routes took 4 to 7 minutes against under 2.5; in route-10 the
# router took the rule off five trunk nets to relieve congestion
# (clkbuf_repeater_3353_net among them) and stopped in its second antenna
# round with GRT-0232 (congestion too high). The two clock nets that the
# ECO left in pieces on signoff-4, and the three on eco-6, were all
# double-width trunks.
export VSE_CLOCK_TRUNK_NDR = 0
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4
export PRE_CTS_TCL = $(FLOW_DIR)/cts_rules.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export VSE_CTS_SETUP_MARGIN = 0.1
export VSE_REBUFFER_RUN = 8
