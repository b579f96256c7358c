include = "signoff/pfp_tile.limits.toml"
design = "designs/pfp_tile.json"

[files]
synth = "build/orfs/results/asap7/pfp_tile/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/pfp_tile/base/6_final.odb"
gds = "build/orfs/results/asap7/pfp_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfp_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfp_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pfp_tile/capture.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.45]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
