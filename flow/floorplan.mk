# DIE
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT = 1.6
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die_size.tcl

# SCAN FLOPS
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# SRAMS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export SRAM_CHANNEL = 10
export SRAM_MOUTH = 5
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
