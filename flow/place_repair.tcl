# SETUP REPAIR
# Repair runs on the globally placed, resized netlist, and the detailed placement that follows
# legalizes the cells that it adds or resizes. This stage sets no dont-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
