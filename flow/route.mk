# GLOBAL ROUTE
# Timing is repaired once more on the global routes, where the wire estimate is close to the final one.
export SKIP_INCREMENTAL_REPAIR = 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# FILL
# The platform ships no metal fill rules (FILL_CONFIG), so only filler cells are placed.
export USE_FILL = 0
