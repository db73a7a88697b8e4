source constraints/func.sdc

# TEST INPUTS FREE
# The flow times scan_en and scan_mode free, so that hold repair also covers the shift paths.
unset_case_analysis [get_ports scan_en]
# scan_mode is free in the flow as well.
unset_case_analysis [get_ports scan_mode]

# SCAN ENABLE
# In shift, scan_en has 6 ns of the 10 ns period inside the node. Six clk periods less its 470 ps
# budget here leave 5.2 ns, so repair builds the scan_en tree to a bound tighter than the shift one.
set_multicycle_path -setup 6 -from [get_ports scan_en] -to [get_clocks clk]
# scan_en hold stays on the launching edge, as in shift.
set_multicycle_path -hold 5 -from [get_ports scan_en] -to [get_clocks clk]
# The chain 15 flops take scan_en on ring_clk in shift. A hold budget on that clock lets the flow
# repair hold at their SE pins, and their setup stays bounded through clk.
set_input_delay {*}$at_ring -min 0 -add_delay [get_ports scan_en]

# SHIFT PATHS FOR HOLD ONLY
# scan_mode is held in every sign-off mode, so the flow repairs only its hold.
set_false_path -setup -from [get_ports scan_mode]
# Scan data enters every flop at SI, and only the shift mode uses that pin.
set_false_path -setup -through [get_pins -hierarchical */SI]
