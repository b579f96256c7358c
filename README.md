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
sign-off run (`SIGNOFF PASS`, commit `a27b0bb`). The top is routed with no
violation, has its GDS and has been through its whole sign-off run, which
ends in `SIGNOFF FAIL` (build (b) of run `top-route-2`); its misses are listed
below and in `signoff/pending`. The RTL is frozen at commit `c8b990b`; two
later changes, both to a simulation-only assertion in the tile, are described
in the specification under RTL freeze.

Both levels were built again from their sources on this machine. Tile
figures come from the sign-off run of commit `a27b0bb` on the tile built at
commit `8afb75c` (the commit between them touches only that assertion),
with the same figures as `runs/tile-route-1.rst`. Top figures come from the
whole sign-off run of the top built by the flow of commit `970cf9a`
(`runs/top-route-2.rst`, build (b)), and from the project's own checks on
the same databases. Function figures come from the sign-off function checks
of both levels. A clean clone of commit `f16e76f` passed `make ci` with an
empty home folder in 14 minutes.

| target (specification) | measured | run |
|---|---|---|
| one layer per 32 cycles | `layer_cycles` 32 | bench, sustained run |
| first correction word within 11 core cycles | `first_word_latency` 7 | bench, sustained run |
| tile about 21,000 cells | 20,516 synthesized, 19,464 logic cells routed | `tile-route-1` |
| top about 10,000 own cells | 20,235 synthesized cells with the 18 macros | `top-route-2` (open) |
| 888.8 ps at SS, tile, every mode | setup +33.4 ps, hold +8.4 ps at FF | `tile-route-1` |
| 888.8 ps at SS, top | setup -51.4 ps in `func` (185 endpoints, TNS -2.81 ns) at a tile pin; hold -45.7 ps at FF in `func`; in `shift`, hold -1.062 ns at the tiles' scan inputs and -115 ps elsewhere | `top-route-2` (open) |
| tile utilization 54% | 53.7% placed, 58.2% routed with the tree and hold buffers | `tile-place-1`, `tile-route-1` |
| gaps between tiles at most 10 um | 4.06 um | `top-check` on the placed top |
| SLVT at most 28% of cells | tile 0.42%; top 0.74% (236 of 31,882 cells) | `checks/slvt_share.tcl` |
| static IR, tile share 0.4% | 0.231% VDD, 0.221% VSS (workload); shift 0.035% (estimate) | `tile-route-1`, `checks/shift_ir.tcl` |
| static IR, top share 2.0% | workload 2.57% VDD, 2.65% VSS; shift load 0.69% VDD, 1.81% VSS (estimates) | `top-route-2` (open), `checks/shift_ir.tcl` |
| hold buffers under 8% of cell area | tile 3.81%; top 8.47% (5,181 hold cells, 377.8 of 4,462.0 um2); 7.86% in build (a) | `checks/hold_buffer_area.tcl` (top open) |
| coverage 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |
| mutants caught | tile 30 of 30; top 3 survivors, within the bars | sign-off mutants |
| shift with the real stagger, every chain | routed tile 4 chains, 3,597 bits; routed top fails, 1,554 errors on top chains 35 and 38 | `tests/shift/run.sh` (top open) |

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

- Sign-off of the top. Its whole run (`runs/top-route-2.rst`, build (b))
  passes 26 checks, the gate-level bench, DRC, LVS, routing, equivalence and
  the levels check among them, and fails these: setup in `func` by 51.4 ps
  at `u_tile7/batch_start`, whose launching register hangs from a late leaf
  that the step after the tree could not move; hold at FF in `func` by
  45.7 ps on scan inputs within a tap; in `shift` and `capture`, hold at
  the tiles' scan inputs by 1.06 ns (no top register on those chains),
  removal at the reset synchronizers by 188 ps and hold across the top's
  domains by up to 115 ps, since the flow repairs hold in `func` alone;
  slew on 78 pins of the row-bit wires (0.366 ns against 0.32) and on three
  clock pins at `u_tap3` (137 ps against 60 at TT); static drop 2.57% and
  2.65% against the 2.0% share.
- Hold buffers at the top take 8.47% of its cell area, against 8%.
- The shift simulation of the routed top fails (1,554 errors, first on top
  chains 35 and 38, which pass between the core domain and the register
  port's or the snapshot's flops).
- The setup ECO on the routed top (`make top-eco`) stops on its own check,
  because 78 nets lose their wires once the router's guides are read.
- Flat timing across the hierarchy fails (`runs/top-route-2.rst`).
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
| `make ci` | the test command (about 20 minutes): model tests, four-state check, Verilog 2005 read check, lock, design, bench, mutants and coverage at both levels, both levels through placement with their floorplan checks, the tile's constraint check and the early sign-off runs |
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
