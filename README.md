# Galaxite-PFP

Galaxite-PFP is the Pauli frame propagator of one 64-qubit group in a
superconducting-qubit control processor. For every shot of a 64-shot batch it
keeps a 128-bit Pauli frame, multiplies it by the symplectic matrix of each
Clifford layer over GF(2), XORs in a fresh random twirl at each layer boundary
and sends the frame entering each layer to the waveform sequencer as per-qubit
corrections. The final frames are kept for readout correction. The block is
built in ASAP7 at 1.125 GHz as two levels: the shot tile `pfp_tile`, hardened
and placed eight times, and the top `pfp_top` with eight tableau SRAMs and two
snapshot SRAMs.

<img src="runs/pictures/pfp_top_placed_small.png" alt="placed pfp_top" height="300"> <img src="runs/pictures/pfp_tile_placed_small.png" alt="placed pfp_tile" height="300">

The placed top (left, M7 to M9 hidden) and the placed tile (right).

## Status

The design is **not signed off**. RTL, testbench, model, constraints and the
flow through placement are in place at both levels; clock trees, routing,
GDS and the whole sign-off run are not done yet.

Figures below come from commit `64afd2e` unless a row says otherwise. The
function rows are from `make ci-function-pfp_top` and `ci-function-pfp_tile`
on a clean clone of that commit; the layout rows are from the placement runs
recorded in `runs/`. The clean CI run of commit `940b4ef` (`make ci`, 30.5
minutes, CI PASS) reproduced both levels' placement figures exactly.

| target (specification) | measured | run |
|---|---|---|
| one layer per 32 cycles | `layer_cycles` 32 | bench, sustained run |
| first correction word within 11 core cycles | `first_word_latency` 7 | bench, sustained run |
| tile about 21,000 cells | 20,516 cells at `SHOTS_PER_TILE` = 8 | `runs/tile-synth-1.rst` |
| top about 10,000 own cells | 20,114 cells with the 18 macros | `runs/top-place-1.rst` (open) |
| 888.8 ps at SS, tile | placed WNS +81.9 ps, TNS 0, ideal clocks | `runs/tile-place-1.rst` |
| 888.8 ps at SS, top | placed WNS +27.1 ps, TNS 0, ideal clocks | `runs/top-place-1.rst` |
| tile utilization 54% | 53.7% | `runs/tile-place-1.rst` |
| gaps between tiles at most 10 um | 4.06 um | `runs/top-place-1.rst` |
| SLVT at most 28% of cells | tile 0%, top 0% (before the clock tree) | placement runs |
| static IR, tile share 0.4% | not measured in a committed run | open |
| static IR, top share 2.0% | 4.16% estimate (VSS) | `runs/top-place-1.rst` (open) |
| hold buffers under 8% of cell area | not measured (no clock tree) | open |
| setup and hold in every mode, SS and FF | not run (no routed layout) | open |
| mutants caught | top 3 survivors, tile 1, both within the bars | `runs/function-2.rst` (commit `835a00e`) |

What is closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes and the review table (`doc/design_review.rst`).
- Reference model with the twirl statistics (`model/`).
- RTL of both levels, with `SHOTS_PER_TILE` set to 8 from the first synthesis.
- Self-checking testbench of nine runs, written from the specification, and
  the four-state reset check (`tests/xcheck/run.sh`).
- `signoff run --only lock,design,bench,mutants` passes at both levels, and
  `signoff run --early` passes on both placed databases.
- Both levels placed at 888.8 ps with scan flops, clock gates, 5% derates and
  uncertainty in.

What is open:

- Clock trees, routing, GDS, hand-off views and the whole sign-off run in
  every mode.
- The top's IR estimate is twice its share, and the top's own cell count is
  twice the specification's estimate.
- Scan chains are stitched at placement (tile 4 of 881 to 882 flops, top 7 of
  834 to 835 flops), but the chain description, lockup latches and the shift
  simulation do not exist yet.
- Coverage, gate-level simulation and flat timing have not been run.
- Four mutant survivors (`runs/function-2.rst`) have no better test yet.

`signoff/pending` lists the open items that a sign-off run would report.

Known weaknesses, found by reading the results and the RTL, not yet acted on:

- The tile's placement leaves a strip 3 to 9 um wide along its west edge
  empty, because the placer pulls cells toward the pin edge.
- At the top, the slot muxes and head registers of the right-hand bank pairs
  drift into the spine, since no region holds them in their channel.
- The tile views used by the top come from the tile before its clock tree.
- The tile's chain order ignores where the scan ports are, so chain-end wires
  can reach about 60 um.
- The tile's power grid has M5 and M6 straps at a 5.4 um pitch; its own drop
  has not been measured in a committed run.
- The test clock muxes are plain logic (ASAP7 has no clock mux cell), so the
  clock trees pass through AO21 gates.
- For up to six `clk_rd` edges after `rst_core_n` falls, the snapshot port
  still takes reads and a release of the discarded snapshot, until the cleared
  full flag has crossed. A `reg_req` still high when `rst_reg_n` ends is taken
  as a new request, so the host must drop it during that reset.
- Under Verilator with the kit's cell Verilog models, two builds of the bench
  answered one register read a `clk_reg` cycle apart. The sign-off bench uses
  its own cell models and is not affected.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog 13, KLayout,
ImageMagick (`magick`, for the small pictures) and Python 3 with pytest.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (about 30 minutes): model tests, four-state check, Verilog 2005 read check, lock, design, bench and mutants at both levels, both levels through placement with their floorplan checks, the tile's constraint check and the early sign-off runs |
| `make tile-synth tile-floorplan tile-place tile-check` | tile stages and its floorplan check |
| `make top-synth top-floorplan top-place top-check top-ir` | top stages, floorplan check and the first IR estimate |
| `make tile-picture top-picture` | layout pictures in `runs/pictures/` |
| `signoff run signoff/pfp_tile.toml` | sign-off of the tile, then `signoff/pfp_top.toml` for the top |

Build results go to `build/`, which is not part of the repository. Each stage
restarts only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, `pfp_params.vh` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | top-level testbench |
| `model/` | Python reference model, twirl statistics, vector generator |
| `tests/` | model vectors (`cases/`), four-state check (`xcheck/`), planted faults (`faults/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and Tcl hooks by level |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and layout pictures |
