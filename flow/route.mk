# GLOBAL ROUTE
# Routed wires left 1 and 14 pins up to 2.6% over the 320 ps slew limit at SS and FF where the
# estimate had them at it, so every repair_design of the flow and the ECO stage aims 10% under it.
export SLEW_MARGIN = 10
# Timing is repaired once more on the global routes, where the wire estimate is close to the final one.
export SKIP_INCREMENTAL_REPAIR = 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose

# DETAILED ROUTE
export DETAILED_ROUTE_END_ITERATION = 64

# FILL
# The platform ships no metal fill rules (FILL_CONFIG), so only filler cells are placed.
export USE_FILL = 0
