# Builds the clock tree on 3_place.odb with CTS_TRIAL_ARGS and reports the register clock arrivals
# and clock pin slews at the slow corner, before any timing repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PROJECT_DIR)/flow/cts_pre.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  {*}$::env(CTS_TRIAL_ARGS)
estimate_parasitics -placement
detailed_placement
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/cts_leaves.tcl
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/cts_balance.tcl
source $::env(PROJECT_DIR)/flow/sram_clock.tcl
set ::clock_tree_built 1
source $::env(SUS_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS AND SLEWS
# Registers on clk only; ring_clk has its own small tree.
set arrivals {}
set slews {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  lappend arrivals [get_property $pin arrival_max_rise]
  lappend slews [get_property $pin slew_max]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set mean [expr { [tcl::mathop::+ {*}$arrivals] / $count }]
set variance 0.0
foreach arrival $arrivals {
  set variance [expr { $variance + ($arrival - $mean) ** 2 / $count }]
}
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]] } {
    incr buffers
  }
}
set over_60 0
set over_50 0
foreach slew $slews {
  incr over_60 [expr { $slew > 60 }]
  incr over_50 [expr { $slew > 50 }]
}
puts [format "CTS TRIAL %s: %d clk registers, arrival min %.1f, 1%% %.1f, mean %.1f, 99%% %.1f, max %.1f, sigma %.1f ps; slew max %.1f ps, %d over 60, %d over 50; %d tree buffers" \
  $::env(CTS_TRIAL_ARGS) $count [lindex $arrivals 0] [lindex $arrivals [expr { $count / 100 }]] $mean \
  [lindex $arrivals [expr { $count - $count / 100 - 1 }]] [lindex $arrivals end] [expr { sqrt($variance) }] \
  [tcl::mathfunc::max {*}$slews] $over_60 $over_50 $buffers]
source $::env(PROJECT_DIR)/flow/cts_levels.tcl
report_worst_slack -max
report_worst_slack -min
