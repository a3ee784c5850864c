# Clock trees. The block's own script builds the tree of clk; the tree
# builder, which the flow runs after this hook, makes only the small trees
# of am_clk and cfg_clk.
create_ndr -name clock_trunk -width {Metal4 0.42 Metal5 0.42} -spacing {Metal4 0.42 Metal5 0.42}
source [file join [file dirname [info script]] clock_tree.tcl]

# The tree builder's settings are repeated here, as CTS_ARGS replaces them
set ::env(CTS_ARGS) [list -clk_nets {am_clk cfg_clk} -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST)]
