include = "signoff/sus_node.limits.toml"
design = "design.json"
patience = 4

# The final layout is the ECO stage's. The ECO stage reads the parasitics of the routed layout,
# which it gets with -D variant=base.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/sus_node/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sus_node/$variant/6_final.odb"
gds = "build/flow/results/asap7/sus_node/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into 16 chains by the flow's own script after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1_q"]
modes = ["func", "shift"]
reason = "rst_n is asynchronous at the port and enters its two-stage synchronizer on clk; with scan_en free in shift, the synchronizer's D path is timed there too"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage1_q"]
modes = ["func", "shift"]
reason = "ring_rst_n is asynchronous at the port and enters its two-stage synchronizer on ring_clk; with scan_en free in shift, the synchronizer's D path is timed there too"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cfg_cdc.ack_q", "u_ring.u_cfg_cdc.req_q", "u_ring.u_cfg_cdc.want_q", "u_ring.u_count_cdc.ack_q", "u_ring.u_count_cdc.req_q"]
reason = "request, acknowledge and want levels of the two four-phase handshakes between clk and ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cfg_cdc.hold_q"]
to = ["u_ring.u_cfg_cdc.cfg_cap", "u_ring.u_cfg_cdc.cfg_head*", "u_ring.u_cfg_cdc.cfg_shift", "u_ring.u_cfg_cdc.cfg_tail", "u_ring.u_cfg_cdc.cfg_threshold"]
reason = "the configuration hold register is loaded before the request rises and copied on clk only once the synchronized request is high; cfg_head has placement copies for its fanout, named cfg_head*_copyN"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_count_cdc.snapshot_q"]
to = ["u_ring.u_count_cdc.counter_shadow"]
reason = "the counter snapshot is loaded before the acknowledge rises and copied on ring_clk only once the synchronized acknowledge is high"

# HAND-OFF VIEWS
# make views writes them from the final layout, and the copies committed in views/ must match.
[[rebuilt]]
committed = "views/sus_node.lef"
built = "build/views/sus_node.lef"

[[rebuilt]]
committed = "views/sus_node_*.lib"
built = "build/views/sus_node_*.lib"

# OWN CHECKS
# Each own check is seen to fail once on a damaged copy of its input.
[[fault]]
name = "own_utilization"
build = "signoff/checks/run_tcl.sh openroad tests/faults/thin_floorplan.tcl build/flow/results/asap7/sus_node/base/2_1_floorplan.odb"
command = "signoff/checks/run_tcl.sh openroad signoff/checks/utilization.tcl build/flow/results/asap7/sus_node/base/2_1_floorplan.odb 54 2 build/flow/results/asap7/sus_node/$variant/6_final.odb"
says = "is not within 2 points of 54%"
needs = ["build/flow/results/asap7/sus_node/base/2_1_floorplan.odb", "build/flow/results/asap7/sus_node/$variant/6_final.odb"]

[[fault]]
name = "own_slvt_share"
build = "signoff/checks/run_tcl.sh openroad tests/faults/slvt_heavy.tcl build/flow/results/asap7/sus_node/$variant/6_final.odb"
command = "signoff/checks/run_tcl.sh openroad signoff/checks/slvt_share.tcl build/flow/results/asap7/sus_node/$variant/6_final.odb"
says = "is over 35%"
needs = ["build/flow/results/asap7/sus_node/$variant/6_final.odb"]

[[fault]]
name = "own_clock_tree"
build = "signoff/checks/run_tcl.sh openroad tests/faults/bypass_clock_tree.tcl build/flow/results/asap7/sus_node/$variant/6_final.odb"
command = "signoff/checks/run_tcl.sh openroad signoff/checks/clock_tree.tcl build/flow/results/asap7/sus_node/$variant/6_final.odb build/flow/results/asap7/sus_node/$variant/6_final.spef"
says = "clk has no clock tree"
needs = ["build/flow/results/asap7/sus_node/$variant/6_final.odb", "build/flow/results/asap7/sus_node/$variant/6_final.spef"]

[[fault]]
name = "own_scan_shift_cut"
build = "signoff/checks/run_tcl.sh openroad tests/faults/cut_scan_chain.tcl build/flow/results/asap7/sus_node/$variant/6_final.odb"
command = "signoff/checks/scan_shift.py build/flow/results/asap7/sus_node/$variant/6_final.odb"
says = "chain 5 stops at net scan_en"
needs = ["build/flow/results/asap7/sus_node/$variant/6_final.odb"]

[[fault]]
name = "own_scan_shift_enable"
build = "signoff/checks/run_tcl.sh openroad tests/faults/scan_enable_lost.tcl build/flow/results/asap7/sus_node/$variant/6_final.odb"
command = "signoff/checks/scan_shift.py build/flow/results/asap7/sus_node/$variant/6_final.odb"
says = "chain 5 shifted"
needs = ["build/flow/results/asap7/sus_node/$variant/6_final.odb"]

[[fault]]
name = "own_reset_x"
patch = "tests/faults/reset_x_held_output.patch"
command = "signoff/checks/reset_x.py design.json"
says = "unknown after the resets: chain_out_valid"

[[fault]]
name = "own_fanout"
build = "signoff/checks/run_tcl.sh openroad tests/faults/wide_register.tcl build/flow/results/asap7/sus_node/$variant/6_final.odb"
command = "signoff/checks/run_tcl.sh openroad signoff/checks/fanout.tcl build/flow/results/asap7/sus_node/$variant/6_final.odb"
says = "registers drive more than 32 sinks"
needs = ["build/flow/results/asap7/sus_node/$variant/6_final.odb"]

[[fault]]
name = "own_idle_power"
build = "sh tests/faults/idle_as_full_load.sh build/checks/power"
command = "signoff/checks/run_tcl.sh openroad signoff/checks/power_idle.tcl build/flow/results/asap7/sus_node/$variant/6_final.odb build/checks/power/steady.vcd build/checks/power/idle.vcd build/flow/results/asap7/sus_node/$variant/6_final.spef"
says = "of full load, more than 15%"
needs = ["build/flow/results/asap7/sus_node/$variant/6_final.odb", "build/flow/results/asap7/sus_node/$variant/6_final.spef", "build/checks/power/steady.vcd", "build/checks/power/idle.vcd"]

[[fault]]
name = "own_liberty_harness"
build = "tclsh tests/faults/shift_liberty_arc.tcl build/views/sus_node_SS.lib"
command = "env CHECK_THREADS=3 signoff/checks/run_tcl.sh sta signoff/checks/liberty_harness.tcl build/views/sus_node_SS.lib build/checks/views/port_slacks_SS.tsv"
says = "chain_in_valid setup differs from flat timing by"
needs = ["build/views/sus_node_SS.lib", "build/checks/views/port_slacks_SS.tsv"]
