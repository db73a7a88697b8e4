source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# TEST INPUTS
# Functional operation: scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional operation: the synchronized resets follow rst_n and ring_rst_n.
set_case_analysis 0 [get_ports scan_mode]

# PORT BUDGETS
set chain_budget 330
set channel_budget 470
set result_budget 510
set ring_budget 4000
set test_budget 470

source constraints/common.sdc
