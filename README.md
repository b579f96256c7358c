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

The routed top (left, M7 to M9 hidden) and the routed tile (right).

## Status

The design is **not signed off**. The tile is routed and passes its whole
sign-off run (`SIGNOFF PASS`, run `tile-route-1`). The top is routed with no
violation, has its GDS and has been through its whole sign-off run, which
ends in `SIGNOFF FAIL` (run `top-route-1`); its misses are listed below
and in `signoff/pending`. The RTL is frozen at commit `c8b990b`.

Tile figures come from the sign-off run of commit `0d7a91f` recorded in
`runs/tile-route-1.rst` and `runs/signoff.csv`. Top figures come from the
whole sign-off run on commit `2190a7a` of the top built by the flow of
commit `983d77e` (`runs/top-route-1.rst`); the commits between them change
no input of the base stages. Function figures come from the sign-off
function checks of both levels. A clean clone of commit `7f1f5c9` passed
`make ci` with an empty home folder in 21 minutes.

| target (specification) | measured | run |
|---|---|---|
| one layer per 32 cycles | `layer_cycles` 32 | bench, sustained run |
| first correction word within 11 core cycles | `first_word_latency` 7 | bench, sustained run |
| tile about 21,000 cells | 20,516 synthesized, 19,464 logic cells routed | `tile-route-1` |
| top about 10,000 own cells | 20,114 synthesized cells with the 18 macros | `top-place-1` (open) |
| 888.8 ps at SS, tile, every mode | setup +33.4 ps, hold +8.4 ps at FF | `tile-route-1` |
| 888.8 ps at SS, top | setup -55.4 ps in `func` (78 endpoints, TNS -0.91 ns) at a tile pin; hold -37.5 ps at FF in `func`; in `shift`, hold -1.125 ns at the tiles' scan inputs | `top-route-1` (open) |
| tile utilization 54% | 53.7% placed, 58.2% routed with the tree and hold buffers | `tile-place-1`, `tile-route-1` |
| gaps between tiles at most 10 um | 4.06 um | `top-check` on the placed top |
| SLVT at most 28% of cells | tile 0.42%; top 0.57% (212 of 36,888 cells) | `checks/slvt_share.tcl` |
| static IR, tile share 0.4% | 0.231% VDD, 0.221% VSS (workload); shift 0.035% (estimate) | `tile-route-1`, `checks/shift_ir.tcl` |
| static IR, top share 2.0% | workload 2.56% VDD, 2.65% VSS; shift load 0.69% VDD, 1.81% VSS (estimates) | `top-route-1` (open), `checks/shift_ir.tcl` |
| hold buffers under 8% of cell area | tile 3.81%; top 15.56% (10,288 hold cells, 750 of 4,818 um2) | `checks/hold_buffer_area.tcl` (top open) |
| coverage 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants caught | tile 30 of 30; top 3 survivors, within the bars | sign-off mutants |
| shift with the real stagger, every chain | routed tile 4 chains, 3,597 bits; placed top 39 chains, 35,400 bits; routed top not run | `tests/shift/run.sh` |

What is closed:

- Specification, interface, integration notes and the review table (`doc/`).
- Reference model with the twirl statistics (`model/`).
- RTL of both levels, frozen at `c8b990b`.
- Self-checking top testbench of nine runs and a tile bench of four runs,
  written from the specification; coverage 100% at both levels.
- The tile: routed, GDS, hand-off views (`make tile-views`: LEF, Liberty at
  SS, TT and FF written one corner a session, netlist, SPEF, SDC, GDS), and
  `SIGNOFF PASS` in `func`, `shift` and `capture`.
- The own checks (`make own-checks`): SLVT share, hold-buffer area,
  shift-load drop, flat timing, tile utilization, tile gaps, the four-state
  reset check and the shift simulation, each seen to fail once on a bad
  input.
- Chain descriptions in `scan/` (`make chains`): no chain crosses a phase,
  so no lockup latch is placed.
- Clock crossings listed for the top; `crossings` and `structure` pass on the
  placed top.

What is open:

- Sign-off of the top. Its whole run (`runs/top-route-1.rst`) fails these
  checks: setup in `func` by 55.4 ps at `u_tile7/batch_start`, whose
  launching register hangs from a late tree leaf; hold at FF in `func` by
  37.5 ps; in `shift`, hold at the tiles' scan inputs by 1.125 ns (no top
  register on those chains), output hold and reset removal; slew on the
  unbuffered `test_mode` net (2.65 ns); port-register skew (49 ps against
  44.4) and five clock pins at 211 ps of slew; static drop 2.56% and 2.65%
  against the 2.0% share; the gate-level bench, whose twirl assertion fires
  before reset has acted; and the record check, since `runs/signoff.csv`
  has no row for the top yet. DRC, LVS, routing, equivalence, crossings and
  the levels check pass.
- Hold buffers at the top take 15.56% of its cell area, against 8%.
- The shift simulation and the shift-load drop from its activity on the
  routed top (the simulation passes on the routed tile and the placed top).
- The setup ECO on the routed top (`make top-eco`) stops on its own check,
  because 78 nets lose their wires once the router's guides are read.
- Flat timing across the hierarchy fails in every mode: setup -115.1 ps at
  the tile boundary in `func`, and hold -497 ps in `shift` where the top's
  chains pass from register-port flops into core flops.
- The top's own cell count is twice the specification's estimate.
- Three mutant survivors at the top (`runs/function-2.rst`).

`signoff/pending` lists the open items with their figures.

Known weaknesses, found by reading the results and the RTL, not yet acted on:

- The tile's placement leaves a strip 3 to 9 um wide along its west edge
  empty, because the placer pulls cells toward the pin edge.
- At the top, the slot muxes and head registers of the right-hand bank pairs
  drift into the spine, since no region holds them in their channel.
- The snapshot macros' write clocks arrive 50 to 80 ps after the
  registers' mean, because the tree nets early enough were far from them.
- The tile's chain order ignores where the scan ports are, so chain-end wires
  can reach about 60 um.
- The test clock muxes are plain logic (ASAP7 has no clock mux cell), so the
  clock trees pass through AO21 gates.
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
| `make ci` | the test command (about 35 minutes): model tests, four-state check, Verilog 2005 read check, lock, design, bench, mutants and coverage at both levels, both levels through placement with their floorplan checks, the tile's constraint check and the early sign-off runs |
| `make tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final` | tile stages to GDS |
| `make tile-views` | the tile's hand-off views in `build/pfp_top/tile/` |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-final` | top stages to GDS |
| `make top-eco` | setup ECO on the routed top, in a flow variant of its own (stops on its wire check for now) |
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
