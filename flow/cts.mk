# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Gated groups spread along rows, so some leaf clusters span 50 to 77 um whatever the cluster
# diameter. With BUFx8 and BUFx4f branches and no buffer spacing, 31 clock pins were over 60 ps at SS
# after placement. Only the two strongest buffers and a buffer every 25 um keep every pin under it.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_BUF_DISTANCE = 25
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40

# Port delays follow the tree, so timing repair runs in POST_CTS_TCL once the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export SUS_FLOW_SDC = $(FLOW_DIR)/sus_node.sdc
# Sign-off found hold at FF 6 ps short in functional mode and 3.6 ps short on a shift path where the
# flow, with a margin of 10 ps, saw it met. A margin of 20 ps took 12,226 hold buffers, and those on
# the ch_data inputs cost 390 ps of setup at SS.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
