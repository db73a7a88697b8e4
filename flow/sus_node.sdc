source constraints/func.sdc

# TEST INPUTS FREE
# The flow times scan_en and scan_mode free, so that hold repair also covers the shift paths.
unset_case_analysis [get_ports scan_en]
# scan_mode is free in the flow as well.
unset_case_analysis [get_ports scan_mode]

# SHIFT PATHS FOR HOLD ONLY
# Scan shifts at 10 ns, where sign-off times its setup in shift mode. At the 941 ps clock these paths
# would only make the flow upsize chains that never run at that rate, so the flow keeps their hold alone.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
# Scan data enters every flop at SI, and only the shift mode uses that pin.
set_false_path -setup -through [get_pins -hierarchical */SI]
