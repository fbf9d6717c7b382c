include = "signoff/match_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/match_slice/base/1_2_yosys.v"
odb = "build/flow/results/asap7/match_slice/base/6_final.odb"
gds = "build/flow/results/asap7/match_slice/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/common.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc", "flow/constraints/common.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"
