# clock tree
# flow/pre_cts.tcl builds the trunk, the hub and the spokes and leaves the tree builder only the trees
# below the regional buffers. The builder's latency balancing is off, since it pads every branch to the
# mean of the latest group across the whole clock. flow/post_cts.tcl balances instead.
export PRE_CTS_TCL = flow/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 400 -repair_clock_nets -no_insertion_delay -buf_list sg13g2_buf_8 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
