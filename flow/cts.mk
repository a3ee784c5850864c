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
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_BUF_LIST = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4
export PRE_CTS_TCL = $(FLOW_DIR)/cts_rules.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export VSE_CTS_SETUP_MARGIN = 0.1
export VSE_REBUFFER_RUN = 8
