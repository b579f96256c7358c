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

The routed top after its ECO and threshold stage (left, `top-route-15`, M7 to M9 hidden) and the routed tile (right).

## Status

The design is **not signed off**. The tile passes its whole sign-off run
(`SIGNOFF PASS`, again in the `make signoff` runs of `top-route-14` and
`top-route-15` on the tile of `runs/tile-route-1.rst`). The top's whole
run fails on every routed top so far. The best is `top-route-13`, which
fails one check: hold misses by 4.3 ps at FF on one scan step (29 checks
pass). `make signoff` from a fresh build folder at commit `78a0841`
(`top-route-15`: the tile's stages current by their stamps, its views
written again with the derates on their output arcs, the top rebuilt from
synthesis) ends `SIGNOFF FAIL` with 29 checks passed and two failed:
electrical (40 scan enable pins at up to 0.3915 ns against 0.32, one net
of 52 loads over 111 um) and slack (setup -2.9 ps at SS on four
`corr_ready` paths, output hold -4.0 ps at FF on `snap_z` in the test
modes). The ECO at the last commit splits such a net into groups with a
buffer each; it has not been routed or signed off. The misses are listed
below and in `signoff/pending`. The RTL is frozen at commit `c8b990b`;
the later changes (a simulation-only assertion in the tile and a head
flop on each tile chain at the top) are described in the specification
under RTL freeze.

Tile figures come from the sign-off run of commit `a27b0bb` on the tile
built at commit `8afb75c`, with the same figures as `runs/tile-route-1.rst`.
Top figures come from the whole sign-off run of `runs/top-route-15.rst`
(`make signoff` at commit `78a0841`) and the project's own checks on the
same build, except where a row names `top-route-13`. Function figures
come from the sign-off function checks of both levels. A clean clone of commit `326d696` passed `make ci`
with an empty home folder in 14 minutes.

| target (specification) | measured | run |
|---|---|---|
| one layer per 32 cycles | `layer_cycles` 32 | bench, sustained run |
| first correction word within 11 core cycles | `first_word_latency` 7 | bench, sustained run |
| tile about 21,000 cells | 20,516 synthesized, 19,464 logic cells routed | `tile-route-1` |
| top about 10,000 own cells | 20,306 synthesized cells with the 18 macros | `top-route-6` (open) |
| 888.8 ps at SS, tile, every mode | setup +33.4 ps, hold +8.4 ps at FF | `tile-route-1` |
| 888.8 ps at SS, top | setup -2.9 ps at SS on four `corr_ready` paths, hold +5.1 ps at FF in `func` and -4.0 ps at FF on `snap_z` outputs in the test modes, through the tile's views; flat across the hierarchy every crossing passes (setup +9.5 ps into tile 7 at SS, hold +4.7 ps at FF out of tile 3), and the flat session fails only on the same port paths; best database `top-route-13`: setup +2.6 ps, hold -4.3 ps on one scan step | `top-route-15` (open) |
| tile utilization 54% | 53.7% placed, 58.2% routed with the tree and hold buffers | `tile-place-1`, `tile-route-1` |
| gaps between tiles at most 10 um | 4.06 um | `top-check` on the placed top |
| SLVT at most 28% of cells | tile 0.42%; top 2.39% (777 of 32,536 cells) | `checks/slvt_share.tcl` on `top-route-15` |
| static IR, tile share 0.4% | 0.231% VDD, 0.221% VSS (workload); shift 0.035% (estimate) | `tile-route-1`, `checks/shift_ir.tcl` |
| static IR, top share 2.0% | workload 1.73% VDD, 1.85% VSS; shift load 0.62% VDD, 1.74% VSS; estimates | sign-off `ir`, `checks/shift_ir.tcl` on `top-route-15` |
| hold buffers under 8% of cell area | tile 3.81%; top 7.08% (4,441 hold cells, 325.2 of 4,594.0 um2) | `checks/hold_buffer_area.tcl` on `top-route-15` |
| coverage 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants caught | tile 30 of 30; top 3 survivors, within the bars | sign-off mutants |
| shift with the real stagger, every chain | routed tile 4 chains, 3,597 bits; routed top 39 chains, 35,446 bits | `tests/shift/run.sh` on `top-route-15` |

What is closed:

- Specification, interface, integration notes and the review table (`doc/`).
- Reference model with the twirl statistics (`model/`).
- RTL of both levels, frozen at `c8b990b`.
- Self-checking top testbench of nine runs and a tile bench of four runs,
  written from the specification; coverage 100% at both levels.
- The tile: routed, GDS, hand-off views (`make tile-views`: LEF, Liberty at
  SS, TT and FF written one corner a session, netlist, SPEF, SDC, GDS), and
  `SIGNOFF PASS` in `func`, `shift` and `capture`.
- The top's hold in the test modes: the tree's repair reads the scan clocks
  beside the functional ones, and each tile chain starts in a head flop on
  its pair's clock. Shift and capture meet setup and hold at SS, and the
  shift simulation of the routed top passes.
- The own checks (`make own-checks`): SLVT share, hold-buffer area,
  shift-load drop, flat timing, tile utilization, tile gaps, the four-state
  reset check and the shift simulation, each seen to fail once on a bad
  input.
- Chain descriptions in `scan/` (`make chains`): no chain crosses a phase,
  so no lockup latch is placed.
- The tile's Liberty views (`make tile-views`): OpenSTA's model writer
  leaves out the derates and takes an ideal input slew, so each input's
  setup and hold are timed again and written as tables over the input
  slew, with the top's 320 ps limit on every input (`top-route-10`). On
  the same top the new views read what flat timing reads (-67.2 ps against
  -62.0 ps into tile 7, where the old views read +5.4 ps).
- The top's hold-buffer share: 7.08% on `top-route-15` (6.28% on
  `top-route-13`), with the ECO's hold margin at 2 ps.
- Flat timing across the hierarchy: every path across the tile boundary
  passes in every mode and corner on `top-route-15`. The tiles' views now
  carry the derates on their output arcs too, and the flat session's port
  budgets count from the top's own registers, as at sign-off (each
  reference register within 0.25 ps of sign-off's), so the flat session
  fails only where sign-off does.
- Clock crossings (listed for the top), routing, DRC, LVS, clock slew, the
  static drop (with the snapshot macros' own M5 straps and a strap pair at
  each far row end), mutants and coverage pass on the routed top
  (`top-route-15`).

What is open:

- The top's whole sign-off run. On `top-route-15` (`make signoff`) it
  fails electrical, because one scan enable net of taps 2 and 3 (52 loads
  in one column over 111 um) reaches 0.3915 ns behind the ECO's single
  halfway buffer, and slack, by 2.9 ps of setup on `corr_ready` paths and
  4.0 ps of output hold on `snap_z` in the test modes. The ECO at the last
  commit splits such a net into groups of at most 40 um with a buffer
  each; it has not been routed or signed off. The best database,
  `top-route-13`, fails hold by 4.3 ps on one scan step behind the ECO's
  clock buffer for a far register; the ECO now adds hold buffers on such a
  register's data pins.
- The ECO repeats the tree stage's test clocks, since the SDC that the
  flow writes after the tree holds stale port budget references; the two
  copies are to become one file at the next rebuild from the tree stage.
- The top's own cell count is twice the specification's estimate.
- Three mutant survivors at the top (`runs/function-2.rst`). A fresh
  reading found no check at the ports that the specification supports
  and that could catch them, and the bench may not reach inside the
  design; they stay listed.

`signoff/pending` lists the open items with their figures.

Known weaknesses, found by reading the results and the RTL, not yet acted on:

- The tile's placement leaves a strip 3 to 9 um wide along its west edge
  empty, because the placer pulls cells toward the pin edge.
- At the top, the slot muxes and head registers of the right-hand bank pairs
  drift into the spine, since no region holds them in their channel.
- In the test modes the register and readout trees are balanced against
  the core tree at SS only; at FF the register tree arrives about 150 ps
  earlier, and the paths between them take about 1,100 hold cells.
- The tile's chain order ignores where the scan ports are, so chain-end wires
  can reach about 60 um.
- The test clock muxes are plain logic (ASAP7 has no clock mux cell), so the
  clock trees pass through AO21 gates.
- The ECO stage routes every net again, because the router does not keep
  the wires of untouched nets, so its own repairs are judged only after the
  new routes; the threshold stage after it can only swap flavors.
- The ECO stage reads the SDC that the flow wrote, whose port budgets
  count from the reference registers of the tree stage.
- For up to six `clk_rd` edges after `rst_core_n` falls, the snapshot port
  still takes reads and a release of the discarded snapshot, until the cleared
  full flag has crossed. A `reg_req` still high when `rst_reg_n` ends is taken
  as a new request, so the host must drop it during that reset.
- Mutant 91 of the tile is caught only by the tile bench, which does not
  count at a release.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog 13, KLayout,
ImageMagick (`magick`, for the small pictures) and Python 3 with pytest.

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
| `make own-checks` | the project's own checks on the final databases |
| `make signoff` | both levels to GDS, both whole sign-off runs and the own checks (hours, outside CI) |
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
| `tests/` | model vectors (`cases/`), four-state check (`xcheck/`), shift simulation (`shift/`), planted faults (`faults/`) |
| `checks/` | own checks: SLVT share, hold-buffer area, shift-load drop, flat timing |
| `scan/` | chain descriptions, generated |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and Tcl hooks by level |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records and layout pictures |
