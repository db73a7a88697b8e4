set clk_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# CLOCK MARGINS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM models have only a typical view, so their delays carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
# The SRAM models have only a typical view, so their delays carry twice the margin.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set at_clk [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]

# CHAIN INPUT, WEST EDGE
set inputs [get_ports {chain_in_valid chain_in_data[*] chain_in_last}]
set_input_delay {*}$at_clk -min 0 $inputs
set_input_delay {*}$at_clk -max $chain_budget $inputs
set_output_delay {*}$at_clk -min 0 [get_ports chain_in_credit]
set_output_delay {*}$at_clk -max $chain_budget [get_ports chain_in_credit]

# CHAIN OUTPUT, EAST EDGE
set outputs [get_ports {chain_out_valid chain_out_data[*] chain_out_last}]
set_output_delay {*}$at_clk -min 0 $outputs
set_output_delay {*}$at_clk -max $chain_budget $outputs
set_input_delay {*}$at_clk -min 0 [get_ports chain_out_credit]
set_input_delay {*}$at_clk -max $chain_budget [get_ports chain_out_credit]

# CHANNEL INPUT, NORTH EDGE
set inputs [get_ports {ch_valid ch_data[*] ch_last}]
set_input_delay {*}$at_clk -min 0 $inputs
set_input_delay {*}$at_clk -max $channel_budget $inputs
set_output_delay {*}$at_clk -min 0 [get_ports ch_ready]
set_output_delay {*}$at_clk -max $channel_budget [get_ports ch_ready]

# RESULT, SOUTH EDGE
set outputs [get_ports {res_valid res_user[*] res_last res_empty}]
set_output_delay {*}$at_clk -min 0 $outputs
set_output_delay {*}$at_clk -max $result_budget $outputs
set_input_delay {*}$at_clk -min 0 [get_ports res_ready]
set_input_delay {*}$at_clk -max $result_budget [get_ports res_ready]

# REGISTER RING, SOUTH EDGE
set inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$at_ring -min 0 $inputs
set_input_delay {*}$at_ring -max $ring_budget $inputs
set_output_delay {*}$at_ring -min 0 [get_ports ring_out]
set_output_delay {*}$at_ring -max $ring_budget [get_ports ring_out]

# SCAN, SOUTH EDGE
# Chains 0 to 14 shift on clk and chain 15 on ring_clk.
set input_names {scan_en scan_mode}
set output_names {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend input_names "scan_in\[$chain\]"
  lappend output_names "scan_out\[$chain\]"
}
set inputs [get_ports $input_names]
set outputs [get_ports $output_names]
set_input_delay {*}$at_clk -min 0 $inputs
set_input_delay {*}$at_clk -max $test_budget $inputs
set_output_delay {*}$at_clk -min 0 $outputs
set_output_delay {*}$at_clk -max $test_budget $outputs
set_input_delay {*}$at_ring -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$at_ring -max $test_budget [get_ports {scan_in[15]}]
set_output_delay {*}$at_ring -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$at_ring -max $test_budget [get_ports {scan_out[15]}]

# RESETS
# rst_n is asynchronous at the port and enters a two-stage synchronizer, so it is bounded by one
# clk period in place of a port budget.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n: the synchronizer resolves any arrival time, so there is no hold check.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous at the port and enters a two-stage synchronizer, so it is bounded by one
# ring_clk period in place of a port budget.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n: the synchronizer resolves any arrival time, so there is no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Single bits cross through two-stage synchronizers and the held
# words are read only after a synchronized handshake, so each direction is bounded by one period
# of the receiving clock.
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# clk to ring_clk: no hold check across the asynchronous boundary.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk: bounded by one clk period, as above.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_clk to clk: no hold check across the asynchronous boundary.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
