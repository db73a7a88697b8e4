source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# TEST INPUTS
# Scan shift: scan_mode holds the synchronized resets inactive.
set_case_analysis 1 [get_ports scan_mode]

# PORT BUDGETS
set chain_budget 4000
set channel_budget 4000
set result_budget 4000
set ring_budget 4000
set test_budget 4000

source constraints/common.sdc

# SCAN ENABLE
# scan_en stays free in shift, so that its paths to the scan flops' SE pins and the clock gates' test
# enables are timed against its budget. It also reaches the chain 15 flops, which shift on ring_clk.
set_input_delay {*}$at_ring -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$at_ring -max $test_budget -add_delay [get_ports scan_en]
