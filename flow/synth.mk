# SYNTHESIS
# The RTL uses SystemVerilog that only the slang front end reads (unpacked array ports).
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_ARGS = -noabc
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# The stock full- and half-adder map gives slow carry chains in the 8x8 products.
export ADDER_MAP_FILE =
