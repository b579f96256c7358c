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

<img src="runs/pictures/pfp_top_routed_small.png" alt="routed pfp_top" height="300"> <img src="runs/pictures/pfp_tile_routed_small.png" alt="routed pfp_tile" height="300">

The routed top of `top-route-17` after its ECO and threshold stage (left, M7 to M9 hidden) and the routed tile (right).

## Status

The design is **not signed off**. The tile passes its whole sign-off run
(`SIGNOFF PASS pfp_tile: 28 passed`, in the `make signoff` runs of
`top-route-16` and `top-route-17` on the tile of `runs/tile-route-1.rst`,
with the die area goal of the lock). The top does not.

`make signoff` from a fresh build folder at commit `1c301f2`
(`top-route-17`, `runs/top-route-17.rst`), with the supply pins of the test
control trees connected by the threshold stage of commit `f26643e`, ends
`SIGNOFF FAIL` with 27 checks passed (drc, lvs, routing, grid, ir, equiv,
rtl, crossings, gatesim, mutants, coverage among them). It misses setup by
32.2 ps at SS into the row inputs of tile 7, hold by 26.1 ps at FF in the
test modes from `cmd_valid`, and the port skew of 29 command-port
registers (80.5 ps against 44.4 ps); electrical failed only on a stale
pending row, and record on the figures that had moved. With the pending
rows renewed, its run with `--record` reads `SIGNOFF OPEN pfp_top: 28
passed; open: slack, clocks`.

The release rebuild `top-route-19` (`make -j2 signoff` at `91cee09` from a
fresh build folder on a clean clone, `runs/top-route-19.rst`) did not end
within its working session. Its tile passed again (`SIGNOFF PASS pfp_tile:
27 passed`, every figure as in `tile-route-1`; the lock is compared in the
project's own checkout, where `signoff lock` passes), and the top repeated
`top-route-17` exactly to global route. The ECO of `84dd083` gave the 34
late port registers five clock buffers from earlier tree nets and put 137
buffers on long wires, and its setup repair stopped at -10.9 ps (its own
estimate before routing) where `top-route-17`'s had stopped at -47.2 ps.
The ECO's routing, the top's sign-off run, the own checks on the layouts
and the views of that commit were not reached. The whole rebuild takes an estimated seven hours with its checks in series;
`make signoff` now runs the checks on the layouts and the views beside the
two sign-off runs. The best top so far remains `top-route-15` (`make signoff` at `78a0841`: setup
-2.9 ps, output hold -4.0 ps, 40 slew pins). Each miss is in
`signoff/pending`.

Top figures below come from the sign-off run of `top-route-17` with that
threshold stage (build folder of commit `f26643e`) and the project's own
checks on the same build, except where a row names another run. Tile
figures come from `runs/tile-route-1.rst` and the tile's sign-off run in
`top-route-17`. A clean clone of commit `ac94fc0` passed `make ci` with an
empty home folder in 12 minutes.

| target (specification) | measured | run |
|---|---|---|
| one layer per 32 cycles | `layer_cycles` 32 | bench, sustained run |
| first correction word within 11 core cycles | `first_word_latency` 7 | bench, sustained run |
| tile about 21,000 cells | 20,516 synthesized, 19,464 logic cells routed | `tile-route-1` |
| top about 20,300 own cells | 19,765 synthesized cells with the 18 macros; 174,377 cells over both levels | `top-route-17` |
| tile die at most 6,100 um2 | 6,036.8 um2 (49.14 x 122.85 um) | tile sign-off, `top-route-17` |
| top die at most 107,000 um2 | 106,286.1 um2 (146.448 x 725.76 um) | sign-off goals, `top-route-17` |
| 888.8 ps at SS, tile, every mode | setup +33.4 ps, hold +8.4 ps at FF | `tile-route-1` |
| 888.8 ps at SS, top | setup -32.2 ps at SS on 12 row inputs of tile 7; hold +0.6 ps at FF in `func`, -26.1 ps at FF in the test modes from `cmd_valid`; best database `top-route-15`: setup -2.9 ps, hold -4.0 ps | `top-route-17` (open) |
| tile utilization 54% | 53.7% placed, 58.2% routed with the tree and hold buffers | `tile-place-1`, `tile-route-1` |
| gaps between tiles at most 10 um | 4.06 um | `top-check` on the placed top |
| SLVT at most 28% of cells | tile 0.42%; top 2.44% (773 of 31,663 cells), `top-route-17` | `checks/slvt_share.tcl` |
| static IR, tile share 0.4% | 0.231% VDD, 0.221% VSS (workload) | `tile-route-1` |
| static IR, top share 2.0% | workload 1.739% VDD, 1.865% VSS (estimate) | sign-off `ir`, `top-route-17` |
| static IR, both loads at 1.25 times, levels added, 3% | 2.239% VDD, 2.395% VSS (tile at its shift load, top at its workload; estimates); shift load alone: tile 0.052%/0.051%, top 0.679%/1.950% | `checks/ir_table.py`, `checks/shift_ir.tcl` on `top-route-17` |
| hold buffers under 8% of cell area | tile 3.81%; top 6.00% (3,839 hold cells, 282.0 of 4,700.2 um2; 7.08% on `top-route-15`), `top-route-17` | `checks/hold_buffer_area.tcl` |
| power | 91.6 mW at TT on the workload (estimate, SRAMs at the given powers) | sign-off `power`, `top-route-17` |
| coverage 90% of lines and branches | 100% of lines and 99.5% of branches at the top | sign-off coverage, `top-route-17` |
| mutants caught | tile 30 of 30; top 29 of 30, the three survivors proved equivalent at the ports | sign-off mutants, `tests/mutants` |
| shift with the real stagger, every chain | routed tile 4 chains, 3,597 bits; routed top 39 chains, 35,443 bits | `tests/shift/run.sh` on `top-route-17` |
| capture, one clock a pattern | every scan clock alone, 34,094 flops checked after each pulse at the top and 3,527 in the tile | `tests/capture/run.sh` on `top-route-17` |

What is closed:

- Specification, interface, integration notes and the review table (`doc/`).
- Reference model with the twirl statistics (`model/`).
- RTL of both levels. Two changes since the freeze at `c8b990b` have
  reasons on record: the correction output stage with two gated output
  registers that take turns, so that `corr_ready` reaches only a select
  and two valid flags (a -2.9 ps setup miss on `top-route-15`), and a copy
  of the core reset on `clk_rd` that closes the snapshot port at once
  (`runs/function-3.rst`).
- Self-checking top testbench of nine runs and a tile bench of four runs,
  written from the specification; coverage 100% at both levels. The reset
  sweep tries a snapshot read and release at each `clk_rd` edge of a core
  reset.
- The three mutant survivors at the top are proved equivalent at the ports
  under the protocol (`tests/mutants`, SymbiYosys).
- The tile: routed, GDS and `SIGNOFF PASS` in `func`, `shift` and
  `capture`, again in `top-route-16` with the die area goal.
- Hand-off views of both levels (`make views`): GDS, LEF, Liberty at SS and
  FF written one corner a session, netlist, SPEF per corner, SDC per mode,
  each read back, and the top's LEF pin order checked against the
  integration notes.
- Test control: `scan_en` and `test_mode` are buffered trees from placement,
  no buffer more than 40 um from its farthest load. The tester's timing of
  the test modes is stated in the specification and the constraints.
- The flow's global route repair on layer capacitances fitted to sign-off's
  extraction (`runs/top-rc-1.rst`).
- The own checks (`make own-checks`), each seen to fail once on a bad
  input. On `top-route-17` these pass: SLVT share, hold-buffer area,
  shift-load drop on the shift simulation's activity, tile utilization,
  tile gaps, the four-state reset check, the shift and capture simulations
  and the mutant proofs, and so do the IR table of both loads
  (`make ir-table`) and the views (`make views`). Flat timing and the
  phase-boundary hold fail on the same paths as sign-off.
- Chain descriptions in `scan/` (`make chains`): no chain crosses a phase,
  so no lockup latch is placed.
- The lock's limits, copied into `signoff/` (`signoff lock` passes).

What is open:

- The top's whole sign-off run (`top-route-17`): setup -32.2 ps at SS into
  tile 7's row inputs, where the last repeater before the pin drives 96 ps
  of wire; hold -26.1 ps at FF in the test modes from `cmd_valid` into the
  sequencer, a path that the ECO's hold repair could not take past
  -15.7 ps while keeping its setup margin; the port skew of the command
  port's registers, which the tree stage hangs toward the mean and which
  came out 80.5 ps late; and the record of the figures. The routed top now
  reaches its ECO with no slew violation and half the added cells of
  `top-route-15`, but setup and hold are still 48 and 43 ps from the bars
  there, against the target of about 15 ps.
- The tree stage's edits are not pruned, the test-mode trees are balanced
  at SS only, the ECO still routes every net again, and the tile's
  placement items (west strip, chain order) are not done. These are listed
  below under known weaknesses.
- The tap control registers of the southern pairs depend on the depth of
  the free register tree: 256 more ungated flops cost a level and 190 ps
  of setup in `top-route-16`.

`signoff/pending` lists the open items with their figures.

Known weaknesses, found by reading the results and the RTL, not yet acted on:

- The tile's placement leaves a strip about 5 um wide along its west edge
  empty: the placer's target density is 0.60 against a core filled to
  53.7%. At 0.56 the cells reach the edge, for 4.7% more wire and 161 more
  hold buffers and no gain in congestion or timing (`runs/tile-place-2.rst`);
  the setting is unchanged.
- At the top, the slot muxes and head registers of the bank pairs sit in the
  spine beside their pairs, not in the channels between the banks, since no
  region holds them there.
- In the test modes the register and readout trees are balanced against
  the core tree at SS only. At FF they arrive earlier, the paths between
  them take about 1,100 hold cells, and the mean arrival of `clk_scan0`
  that the test-mode port budgets count from moves early by about 6 ps,
  which is the hold miss that the ECO could not repair on the command
  port's path into `u_sequencer.lookahead_layer` in `top-route-15`.
- The tile's chain order ignores where the scan ports are, so chain-end wires
  reach 76 um. Chains ordered in wedges around the ports ended within 15 um
  of them in a placement trial (`runs/tile-place-2.rst`); the order is not
  in the flow, since it changes every later stage of both levels.
- The test clock muxes are plain logic (ASAP7 has no clock mux cell), so the
  clock trees pass through AO21 gates.
- The ECO stage routes every net again. Routing only the nets that it
  changed was tried twice on `top-route-15`'s ECO, with the other wires
  kept and with their guides removed as well; the router read the kept
  wires as obstacles and reached 485,000 and 683,000 violations in its
  first pass, and both trials were stopped.
- The tree stage's per-register edits (SRAM, tile and register moves, gate
  balance, own clock buffers) have not been pruned. A register given a
  clock buffer of its own can be driven over up to 200 um of wire, which
  the stage's estimate undercounts (`runs/top-route-16.rst`).
- A `reg_req` still high when `rst_reg_n` ends is taken as a new request, so
  the host must drop it during that reset.
- Mutant 91 of the tile is caught only by the tile bench, which does not
  count at a release.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog 13, KLayout,
SymbiYosys with Yices (the mutant proofs), ImageMagick (`magick`, for the
small pictures) and Python 3 with pytest and NumPy (the IR map).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (about 20 minutes): model tests, four-state check, Verilog 2005 read check, lock, design, bench, mutants and coverage at both levels, both levels through placement with their floorplan checks, the tile's constraint check and the early sign-off runs |
| `make tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final` | tile stages to GDS |
| `make tile-views` | the tile's hand-off views in `build/pfp_top/tile/` |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-final` | top stages to GDS |
| `make top-eco` | the ECO on the routed top: extraction, chain ends, slew, clock gate balance, setup and hold repair, routing by the flow's stage, in the flow variant `eco` |
| `make top-final` | after the ECO, sign-off's parasitics of the ECO's final top (`--only parasitics -D final=eco`) and the threshold stage on them, in the flow variant `vt`, whose final stage and GDS are the top's |
| `make tile-check top-check top-ir top-bumps` | floorplan checks, the first IR estimate and the bump feed points |
| `make own-checks` | the project's own checks on the final databases, with the shift and capture simulations and the mutant proofs |
| `make ir-table ir-map` | static drop of both loads at both levels against 3% per rail, and the map of the top's drop |
| `make views` | hand-off views of both levels in `build/views/`, each read back |
| `make signoff` | both levels to GDS, both whole sign-off runs, the own checks, the IR table and the views (hours, outside CI) |
| `make tile-picture top-picture` | layout pictures in `runs/pictures/` |

Build results go to `build/`, which is not part of the repository. Each stage
restarts only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, `pfp_params.vh` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | top-level testbench and the tile bench |
| `model/` | Python reference model, twirl statistics, vector generator |
| `tests/` | model vectors (`cases/`), four-state check (`xcheck/`), shift and capture simulations (`shift/`, `capture/`), mutant proofs (`mutants/`), planted faults (`faults/`) |
| `checks/` | own checks: SLVT share, hold-buffer area, shift-load drop, flat timing, phase-boundary hold, IR table and map |
| `scan/` | chain descriptions, generated |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and Tcl hooks by level |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and layout pictures |
