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

# Scan ports in the test modes take 40% of the 10 ns scan period outside
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Tile inputs come straight from top flops and rdo_data leaves a tile flop
[[timing.port]]
name = "*"
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Memories of the top, which the top's bench needs around the tile
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# TILE BENCH AT ITS OWN PORTS
[[extra_bench]]
top = "pfp_tile_tb"
files = ["tb/pfp_tile_tb.sv"]
inc = ["rtl", "tb"]
defines = ["PFP_ASSERT"]
plusargs = ["+test=clear +tile=0", "+test=layers +tile=3", "+test=twirl +tile=6", "+test=resets +tile=5"]
