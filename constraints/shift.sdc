source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# TEST INPUTS
# Scan shift: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: scan_mode holds the synchronized resets inactive.
set_case_analysis 1 [get_ports scan_mode]

# PORT BUDGETS
set chain_budget 4000
set channel_budget 4000
set result_budget 4000
set ring_budget 4000
set test_budget 4000

source constraints/common.sdc
