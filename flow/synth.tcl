source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# LIBERTY ARGUMENTS
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# MEMORIES
# Register arrays (FIFO slots, queue words) are mapped to flops before the generic run, and their
# output registers stay out of the read ports, so every word and head register keeps its RTL name.
yosys proc
memory -nordff
opt_clean

# GENERIC SYNTHESIS
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if { $::env(SYNTH_HIERARCHICAL) } {
  # Every module keeps its boundary, so cells carry their unit's name and ABC maps each unit alone.
  synth -top $::env(DESIGN_NAME) -run :fine
  keep_hierarchy
  synth -flatten -top $::env(DESIGN_NAME) -run coarse:fine {*}$synth_args
} else {
  synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# CLOCK GATES
# Every group of flops that shares a clock and an enable gets one gate. SE is tied low here
# and moved to scan_en with the scan swap after the floorplan.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE

# FLOPS AND LOGIC
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set abc_constraints $::env(OBJECTS_DIR)/abc.constr
set constraints [open $abc_constraints w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $abc_constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
