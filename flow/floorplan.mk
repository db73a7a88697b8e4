# DIE
# Fixed at RTL freeze: the frozen netlist at 54% starting utilization and 1.6:1 (specification, Die size).
export DIE_AREA = 0 0 215.946 133.920
export CORE_AREA = 3.456 2.160 212.490 131.760
export FLOORPLAN_UTILIZATION = 54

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
