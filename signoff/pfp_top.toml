include = ["signoff/pfp_top.limits.toml", "signoff/pfp_top.bumps.toml"]
design = "design.json"
patience = 3

# The scan clocks keep a fixed 2.5 ns stagger, and capture times the paths between them
related_clocks = [["clk_scan0", "clk_scan1", "clk_scan2", "clk_scan3"]]

# The flow variant whose final top is judged; the threshold stage reads
# sign-off's parasitics of the ECO's final top (final = "eco")
[vars]
final = "vt"

[files]
synth = "build/orfs/results/asap7/pfp_top/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/pfp_top/$final/6_final.odb"
gds = "build/orfs/results/asap7/pfp_top/$final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfp_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pfp_top/capture.sdc"]

# In the test modes every port takes 20% of the 10 ns scan period outside.
# The tester changes inputs within 2 ns after the edge and strobes outputs
# once, 2 ns before the next edge, so an output's external delay is 2 ns
# both ways.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [2.0, 2.0]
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

# CLOCK CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rd_n", "rst_reg_n"]
modes = ["func"]
reason = "Each reset pin clears the first and sets the second DFFASRHQNx1 stage of its domain's synchronizer, which releases two edges after the pin rises. rst_core_n has a second such synchronizer on clk_rd, which closes the snapshot port during a core reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_rd_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "test_mode passes each reset pin around its synchronizer, so the tester drives every domain's reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_port.ack_level", "u_reset_sync_reg.u_second"]
reason = "Register port request and acknowledge levels, and the register domain's asynchronous reset into clk_core, each through a two-flop pfp_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.full", "u_snapshot.release_level"]
reason = "Snapshot full flag into clk_rd and release level into clk_core, each through a two-flop pfp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "Request fields are held while the request level is high, and clk_core copies them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_read_data"]
reason = "Read data is held from before the acknowledge level rises until the next request, and clk_reg copies it only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["tile_scan_in"]
modes = ["func"]
reason = "The chain head flops pass these inputs only to the tiles' scan inputs, which the tiles' flops read only while scan_en is high, and it is held low in this mode. The search does not see inside the tile"

[[allow]]
what = "unread_input"
names = ["cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]"]
reason = "A command word carries only its opcode in bits 31 to 28 and its layer in bits 3 to 0, and the other bits are ignored"
