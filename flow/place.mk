# GLOBAL PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.15

# REGISTER COPIES AND SCAN CHAINS
# Copies for the fanout limit are made first, so that the stitcher puts them on the chains.
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_skip_io.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# TIMING REPAIR
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
