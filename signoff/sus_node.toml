include = "signoff/sus_node.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sus_node/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sus_node/base/6_final.odb"
gds = "build/flow/results/asap7/sus_node/base/6_final.gds"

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
