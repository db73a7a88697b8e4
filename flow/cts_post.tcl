set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
source $::env(PROJECT_DIR)/flow/cts_leaves.tcl
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/cts_balance.tcl
source $::env(PROJECT_DIR)/flow/sram_clock.tcl

# CONSTRAINTS AFTER THE TREE
# at_mean_arrival needs the built tree, and the flow dropped SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(SUS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TREE FIGURES
source $::env(PROJECT_DIR)/flow/cts_levels.tcl
