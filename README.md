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

The routed top of `top-route-20` after its ECO and threshold stage (left, M7 to M9 hidden) and the routed tile (right).

## Status

The design is **not signed off**. At this commit the tile passes its whole
sign-off run, and the top's run leaves open one hold miss in the test
modes and the port skew of five port registers. Release 1.0 (tag `v1.0`,
`runs/release-1.0.rst`) is the last release. The RTL has changed since in
one point, the register reset rule of `22a9c4f`, so the release's layout
is not that of this commit.

The build of this commit is `top-route-20` (`runs/top-route-20.rst`): a
clean clone in a build folder that started empty, the tile's stages at
`525c2e4`, the top's from synthesis at `5dd91ef`, then `make -j2 signoff`
at `8181a5c`. The commits in between change the bench, the mutant proofs
and documents only, and those after `8181a5c` documents only, so no stage
ran twice. Its verdicts:

- `SIGNOFF PASS pfp_tile: 27 passed`.
- `SIGNOFF OPEN pfp_top (not signed off): 28 passed; open: slack,
  clocks`.

The top's misses, each in `signoff/pending`:

- hold -18.1 ps at FF in `shift` and `capture` from tile 0's readout into
  the pulse merge's gather registers (10 endpoints). The ECO delays the
  gather registers' clock gate for `func` at SS, and the threshold stage
  that repairs hold after it reads only `func`. Setup passes in every mode
  (+5.1 ps at SS), and so does hold in `func` (+1.4 ps at FF).
- port skew at SS: 5 of 543 port registers more than 44.4 ps from the
  `clk_core` mean, the worst `u_sequencer.lookahead_layer[1]` at +67.2 ps.

Earlier well-founded attempts missed too: `top-route-15` (setup -2.9 ps,
hold -4.0 ps, 40 slew pins), `top-route-17` (setup -32.2 ps, hold -26.1
ps, port skew 80.5 ps) and the release build `top-route-19` (setup -12.6
ps, hold -18.9 ps, port skew 101.0 ps). `top-route-7` and `top-route-9`
passed on older tile views.

Figures below come from `top-route-20` (its sign-off runs and its own
checks), except where a row names another run. A clean clone of `8181a5c`
passed `make ci` (through `.ci/run`) with an empty home folder in 30
minutes, beside the build's detailed route.

| target (specification) | measured | run |
|---|---|---|
| one layer per 32 cycles | `layer_cycles` 32 | sign-off bench, sustained run, `top-route-20` |
| first correction word within 11 core cycles | `first_word_latency` 7 | sign-off bench, sustained run, `top-route-20` |
| tile about 21,000 cells | 20,516 synthesized, 19,464 logic cells routed | `tile-route-1`, again in `top-route-20` |
| top about 20,300 own cells | 19,633 synthesized cells with the 18 macros, 18,507 routed without buffers and ties; 174,219 cells over both levels | `top-route-20` |
| tile die at most 6,100 um2 | 6,036.8 um2 (49.14 x 122.85 um) | tile sign-off, `top-route-20` |
| top die at most 107,000 um2 | 106,286.1 um2 (146.448 x 725.76 um) | top sign-off goals, `top-route-20` |
| 888.8 ps at SS, tile, every mode | setup +33.4 ps, hold +8.4 ps at FF | tile sign-off, `top-route-20` |
| 888.8 ps at SS, top, every mode | setup +5.1 ps at SS; hold +1.4 ps at FF in `func`, -18.1 ps at FF in the test modes from tile 0's readout | top sign-off, `top-route-20` (open) |
| port skew at most 44.4 ps | tile passes; top 67.2 ps at SS on `u_sequencer.lookahead_layer[1]`, 5 of 543 port registers over | sign-off clocks, `top-route-20` (open) |
| tile utilization 54% | 53.7% placed, 58.2% routed with the tree and hold buffers | `tile-place-1`, `tile-route-1` |
| gaps between tiles at most 10 um | 4.06 um | `top-check`, `top-route-20` |
| SLVT at most 28% of cells | tile 0.42% (91 of 21,479); top 1.72% (538 of 31,215) | `checks/slvt_share.tcl`, `top-route-20` |
| static IR, tile share 0.4% | 0.231% VDD, 0.221% VSS (workload) | tile sign-off, `top-route-20` |
| static IR, top share 2.0% | workload 1.735% VDD, 1.856% VSS (estimate) | top sign-off `ir`, `top-route-20` |
| static IR, both loads at 1.25 times, levels added, 3% | 2.239% VDD, 2.395% VSS (tile at its shift load, top at its workload; estimates) | `checks/ir_table.py` on `top-route-17` |
| static IR, shift load alone | tile 0.050% VDD, 0.063% VSS; top 0.683% VDD, 1.937% VSS (estimates) | `checks/shift_ir.tcl`, `top-route-20` |
| hold buffers under 8% of cell area | tile 3.81% (1,708 cells); top 5.55% (3,532 hold cells, 258.6 of 4,662.9 um2) | `checks/hold_buffer_area.tcl`, `top-route-20` |
| power | 91.47 mW at TT on the workload (estimate, SRAMs at the given powers) | top sign-off `power`, `top-route-20` |
| coverage 90% of lines and branches | 100% of lines and 99.5% of branches at the top | top sign-off coverage, `top-route-20` |
| mutants caught | tile 30 of 30; top 29 of 30 and 17 of 20 in control logic, the four survivors proved equivalent at the ports | sign-off mutants, `tests/mutants`, `top-route-20` |
| DRC, LVS, routing | 0 DRC markers at both levels; LVS and routing pass | sign-off, `top-route-20` |
| shift with the real stagger, every chain | routed tile 4 chains, 3,597 bits; routed top 39 chains, 35,443 bits | `tests/shift/run.sh`, `top-route-20` |
| capture, one clock a pattern | every scan clock alone, 3,527 flops checked in the tile (`top-route-20`) and 34,094 at the top (`top-route-17`) | `tests/capture/run.sh` |

What is closed:

- Specification, interface, integration notes and the review table (`doc/`).
- Reference model with the twirl statistics (`model/`).
- RTL of both levels. Three changes since the freeze at `c8b990b` have
  reasons on record: the correction output stage with two gated output
  registers that take turns, so that `corr_ready` reaches only a select
  and two valid flags (a -2.9 ps setup miss on `top-route-15`), a copy
  of the core reset on `clk_rd` that closes the snapshot port at once
  (`runs/function-3.rst`), and SEED, `ROW_INCOMPLETE` and the tableau
  staging kept through a core reset and cleared by the register reset
  (`22a9c4f`, `runs/top-route-20.rst`), since a register write's
  acknowledge can reach the host after a core reset has begun.
- Self-checking top testbench of ten runs and a tile bench of four runs,
  written from the specification; coverage 100% of lines at both levels.
  The reset sweep tries a snapshot read and release at each `clk_rd` edge
  of a core reset, and the register write sweep pulses a minimum core
  reset at 235 offsets a quarter core period apart across a SEED write,
  and at 79 offsets across a staged word and a word 3.
- The four mutant survivors at the top are proved equivalent at the ports
  under the protocol (`tests/mutants`, SymbiYosys). Sign-off's own proof
  sets survivor 90 aside on the RTL before `22a9c4f` and stops undecided
  on this one, so it counts as a survivor there.
- The tile: routed, GDS and `SIGNOFF PASS` in `func`, `shift` and
  `capture` with the die area goal, in `top-route-20`, and with and
  without `--release` in the release build `top-route-19`, whose tile
  layout `top-route-20` repeats to the last digit.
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
  input. On `top-route-20` these pass: SLVT share, hold-buffer area, tile
  utilization, tile gaps, the four-state reset check, the four mutant
  proofs, the shift simulations of both levels and the tile's capture
  patterns, and the views (`make views`) are built and read back. Flat timing passes
  `func` at SS and FF and fails the test modes at FF, and the
  phase-boundary hold fails from pair 0 into the top, both on sign-off's
  path. The top's capture simulation and the IR table of both loads had
  not finished on `top-route-20` when this commit was made; their figures
  above are from `top-route-17`.
- Chain descriptions in `scan/` (`make chains`): no chain crosses a phase,
  so no lockup latch is placed.
- The lock's limits, copied into `signoff/` (`signoff lock` passes).

What is open:

- The top's sign-off (`top-route-20`): the test-mode hold miss and the
  port skew in the status above. The ECO's buffers are still timed on wire
  loads, and routed its layout read -96.7 ps of setup and -22.1 ps of hold
  on sign-off's parasitics against its own estimate of -7.3 and +2.0 ps.
  The threshold stage closes that in `func` without moving a wire, but it
  does not read the test modes, and the ECO's clock gate balance does not
  check them either.
- `runs/signoff.csv` holds the figures that the release build's top
  sign-off run printed, copied from its output, not written by a run with
  `--record`. `top-route-20`'s figures lie within its 2%, setup having
  moved 17.7 ps of the 17.8 ps that 2% of the period allows, so `record`
  passed on them.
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
- SEED, `ROW_INCOMPLETE` and the tableau staging are defined only after a
  register reset, since the core reset keeps them. A power-up must assert
  `rst_reg_n` as the interface specification says.
- A word 3 whose commit a core reset cuts after its SRAM write is issued
  again and sets `ROW_INCOMPLETE`, although the row was written. The host
  cannot tell this from a row left unwritten without reading it back, so it
  writes the row again.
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
