include = "signoff/pfp_top.limits.toml"
design = "design.json"

[files]
synth = "build/orfs/results/asap7/pfp_top/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/pfp_top/base/6_final.odb"
gds = "build/orfs/results/asap7/pfp_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfp_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pfp_top/capture.sdc"]

# In the test modes every port takes 20% of the 10 ns scan period outside
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Functional mode: the specification's budgets above, drivers and loads here
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "pfp_tile"
lef = "build/pfp_top/tile/pfp_tile.lef"
gds = "build/orfs/results/asap7/pfp_tile/base/6_final.gds"
lib = { slow = "build/pfp_top/tile/pfp_tile_slow.lib", typical = "build/pfp_top/tile/pfp_tile_typical.lib", fast = "build/pfp_top/tile/pfp_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Plan review R5: a lost cycle must fail the bench
[[fault]]
patch = "tests/faults/extra_readout_stage.patch"
fails = "bench"
