Top route 1: clean detailed route, GDS and sign-off
==================================================

The top was placed, built and routed again on commit ``983d77e``
(``make top-place top-grt NUM_CORES=6``, ``make top-route NUM_CORES=12``),
and taken to GDS (``make top-final``). The whole sign-off run of the top
(``signoff run signoff/pfp_top.toml -j 8``) ran on commit ``2190a7a``,
whose later commits change no input of those stages.

M6 strap ends at the left tiles
-------------------------------

The 116 violations that ``top-cts-2``'s route left were read shape by shape
in its database. The VDD shape in each is the west end of one of the top's
own M6 straps across the spine, at x = 52.244 um, 0.104 um east of the left
column's tile edge. The signal is an M6 wire from a tile pin at
x = 51.9 to 52.14 um to an M5 via at x = 52.38 um, 17 nm below the strap
edge::

  violation type: Metal Spacing
    srcs: net:VDD net:pair_row_data\[1587\]
    bbox = (52.2440, 18.0160) - (52.4030, 18.0330) on Layer M6
  VDD M6 52244 18033 93432 18321 STRIPE

The straps end where the grid generator last connects them, here the M7
strap that stands on the tile edge, so they stopped 0.1 um from the left
tiles and 0.88 um from the mirrored ones, which showed no violation. The
tile grid now has a halo of 1 um, which trims the spine's M1, M2, M5 and M6
straps back to the next M5 strap, 3.4 um from the left tiles and 6.3 um
from the right ones. The M7 straps over the tiles and their vias to the
tiles' M6 straps are unchanged.

Tree options tried at global route
----------------------------------

The tree-builder options of ``top-cts-2``'s tree-stage trials (macro
clusters of 2 and sink clusters of 10 within 20 um, four static layers,
buffers every 100 um, no dummy loads) were tried at global route beside the
flow's own settings, on the same placement, in a scratch work area:

=====================================  ===============  ===================
figure                                 flow's settings  trial options
=====================================  ===============  ===================
clk_core register mean                 679.8 ps         657.3 ps
tableau banks against their target     -11 to +33 ps    -12 to +98 ps
setup after the tree, flow view        -47.0 ps         +0.07 ps
hold after the tree's repair           +10.0 ps         -101.3 ps (RSZ-0064)
hold buffers after the tree            9,499            1,205
=====================================  ===============  ===================

With the trial options four banks found no tree net early enough and came
up to 98 ps late, and the tree's hold repair stopped at -101 ps on the pulse
merge's scan inputs after 1,205 buffers. The trial was stopped during its
global-route repair, and the flow keeps its settings.

Global route and detailed route
-------------------------------

Global route had no overflow (992,562 um), with 9,499 hold buffers after
the tree and 185 at global route. The flow's view at global route::

  final |  2 |  69 |  5 |  0 |  2 | +0.0% | -40.268 | -27588.4 | -107.6 | 4 | u_tile7/batch_start

Timed as sign-off times it (``func.sdc`` alone at SS, global-route
parasitics), the same database missed by 85.6 ps (TNS -14.6 ns), at the
pulse merge's output registers from ``corr_ready``, with hold met by
10.5 ps. The likely cause, not yet confirmed by a report, is the port
budget: with both corners loaded, the register nearest the mean arrival,
which anchors the input delays, is another one.

Detailed routing on 12 threads ended clean after 1 h 19 min::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 932734 um.
  Design area 65096 um^2 62% utilization.

Setup ECO
---------

``flow/pfp_top/eco.tcl`` times the routed top as sign-off does, with
parasitics extracted from the layout. Its own extraction read::

  Before the ECO: setup -102.2 ps, TNS -11820.8 ps

A first version sized and buffered from a fresh global route and routed
the 511 changed nets again. The global route deleted every detailed wire,
so the router's first pass found over a million violations, and the run was
stopped. The stage now only swaps cells to a faster threshold voltage and
checks that nothing else changed. That check stopped one run, in which the
resizer sized 12 cells up::

  [ERROR FLW-0952] The ECO made place12044 a BUFx6f_ASAP7_75t_SL, which is not a flavor of BUFx5_ASAP7_75t_SL.

With sized cells put back, 447 swaps gave -66.0 ps and TNS -4.38 ns in the
stage's extraction, but that run also went through a global route and lost
the wires. With the router's guides read instead, the resizer swapped only
24 cells, and the wire check stopped the run::

  [ERROR FLW-0954] 78 nets lost their wires in the ECO.

Sign-off therefore reads the top without the ECO, and ``make top-eco``
stays apart from ``make top-final``.

Left at u_tile7/batch_start
---------------------------

The register that launches ``batch_start`` into tiles 6 and 7 hangs from a
leaf of the tree that arrives 821 ps at SS in the session at global route, 136 ps after the mean of its
pair's tap registers, to which the tiles' clock pins are balanced. The tile
view gives ``batch_start`` 370 ps of setup, so the path has no cell left to
repair. Moving the register to an earlier net on its clock path would cost
hold at its other loads, which have 89 ps at SS. The balancing step after
the tree should hang such late tap registers from earlier nets.

Sign-off
--------

The whole run took about an hour on 8 jobs, most of it in DRC (219 of the die's
1,095 windows)::

  SIGNOFF FAIL pfp_top (not signed off): 25 passed; failed: gatesim, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt
  PASS  drc          3 of 3 items passed, 2982 s
  PASS  lvs          7 of 7 items passed, 761 s
  PASS  routing      6 of 6 items passed, 1201 s
  PASS  levels       1 of 1 items passed, 0 s
  fail setup/func/SS: -0.055443 ns (at least 0), u_tap3/tile_batch_start$_SDFF_PN0_/QN to u_tile7/batch_start; 78 of 17476 endpoints miss, by 0.9053 ns in all
  fail hold/func/FF: -0.037483 ns (at least 0), u_tap2/gen_slot[2].slot_data[54]$_DFF_P_/QN to u_tap3/tile_row_group[0]$_SDFF_PN0_/SI; 229 of 17394 endpoints miss, by 2.263 ns in all
  fail hold/shift/SS: -1.125 ns (at least 0), scan_in[30] to u_tile7/scan_in[2]; 113 of 17473 endpoints miss, by 55.6 ns in all
  fail output_hold/shift/SS: -0.30341 ns (at least 0), u_reg_port.read_data[13]$_DFFE_PP_/QN to reg_rdata[13]; 163 of 460 endpoints miss, by 47.07 ns in all
  fail removal/shift/SS: -0.21527 ns (at least 0), rst_core_n to u_reset_sync_core.u_second/SETN; 2 of 6 endpoints miss, by 0.4231 ns in all
  fail slew/func/SS: 173 pins over; worst u_clock_mux_rd/_3_/B 2.654 ns (at most 0.32), u_clock_mux_rd/_2_/A 2.654 ns (at most 0.32)
  fail port_skew/func/SS/clk_core: 0.049057 ns (at most 0.04444), u_pulse_merge.out_data[206]$_DFFE_PP_/CLK at 0.677, mean 0.628; 45 of 298 port registers over
  fail slew/func/TT: 210.99 ps (at most 60), u_pulse_merge.out_data[243]$_DFFE_PP_/CLK; 5 of 5849 pins over
  fail drop/VDD: 2.5631 % (at most 2), 17.9 mV at clock_balance_1 (32.832, 566.19)
  fail drop/VSS: 2.6506 % (at most 2), 18.6 mV at u_snapshot.u_bank_x.u_macro (7.18, 705.504)
  fail synth/test=workload: fails from seed1, seed2, ones: %Error: pfp_shot_lane.v:122: Assertion failed in pfp_top_tb.dut.u_u_tile0.lane[0].shot_lane: pfp_shot_lane: twirl not full at a boundary with twirl
  error run: runs/signoff.csv has no row for pfp_top: run once with --record, and commit it

Causes, as read from the reports and the sources:

- Setup in ``func``: the register that launches ``batch_start`` (above).
  Setup at TT and FF is met (+90.5 and +157.3 ps).
- Hold in ``func`` at FF: scan inputs between tap registers of different
  pairs and the pulse merge's FIFO. The flow repairs hold with both corners
  in one session, whose port budgets and tree arrivals differ from sign-off's
  one corner at a time.
- ``shift`` and ``capture``: the tiles' scan inputs come straight from the
  ``scan_in`` ports. Their budget counts from the mean arrival of their
  pair's scan clock at top registers, and no top register is on those
  clocks, so the ports count from an ideal clock while the tiles' flops see
  about 0.7 ns of tree and tile latency. The register port outputs and the
  core reset miss hold and removal against the scan clock's 1.08 ns of
  latency at SS.
- Slew: ``test_mode`` drives the clock muxes and reset bypasses over the
  whole die without a buffer. The flow's SDC holds it by case analysis, and
  the repair leaves such nets alone.
- Clocks: the pulse merge output registers hang from a leaf 49 ps after
  the mean, and five of them from a net with 211 ps of slew at TT.
- Drop: 2.56% and 2.65% against the top's 2.0% share, with the bumps as the
  only sources (estimate: SRAM power from the specification's figures).
- Gate-level bench: the shot lane's twirl assertion is not gated by reset.
  With random start values in the tap registers it fires at 2 ns, before
  reset has acted, on both netlists and from every start. The RTL runs pass,
  and ``equiv`` and ``rtl`` prove the netlists equal to the RTL. Gating the
  assertion changes the tile's RTL and so its whole rebuild.
- Record: ``runs/signoff.csv`` has no row for the top yet. The next whole run
  is made with ``--record``.

=======================================  ==================  ==================
figure                                   ``top-cts-2``       ``top-route-1``
=======================================  ==================  ==================
detailed route violations                116                 0
wire length                              934,710 um          932,734 um
setup, func, SS                          -87.0 ps (GRT est.) -55.4 ps (sign-off)
hold, func, FF                           met in the flow     -37.5 ps (sign-off)
hold buffers                             10,500              10,288 cells, 15.56% of area
SLVT share                               n/a                 0.57%
static drop, workload                    n/a                 2.56% VDD, 2.65% VSS
shift-load drop (estimate)               1.80% VSS placed    0.69% VDD, 1.81% VSS
=======================================  ==================  ==================

Own checks on the routed top: ``checks/slvt_share.tcl`` passes (212 of
36,888 cells), ``checks/hold_buffer_area.tcl`` fails (750.0 of 4,818.5 um2,
15.56% against 8%), ``checks/shift_ir.tcl`` passes (estimate from a flop
toggle rate of 0.5).

Flat timing
-----------

``make flat-timing`` read both sign-off netlists and each level's sign-off
SPEF, six sessions of mode and corner. Every session fails::

  FLAT func SS: setup overall    -115.13 ps  u_tap3/tile_row_group[3]$_SDFF_PN0_/QN -> u_tile7/lane[5].shot_lane.tail_base[3]$_DFF_P_/D
  FLAT func FF: hold  overall     -37.48 ps  u_tap2/gen_slot[2].slot_data[54]$_DFF_P_/QN -> u_tap3/tile_row_group[0]$_SDFF_PN0_/SI
  FLAT func SS: FAIL 39 unconstrained endpoints
  FLAT shift SS: hold  overall    -497.09 ps  u_reg_port.held_wdata[0]$_DFFE_PP_/QN -> u_reg_port.core_wdata[27]$_DFFE_PP_/SI
  FLAT shift SS: hold  crossing    -35.58 ps  scan_in[26] -> u_tile6/lane[1].shot_lane.generator.state[5]$_DFF_P_/SI

The tile-boundary setup miss is twice sign-off's figure through the tile's
Liberty view, at another pin of the same late tap register group. In
``shift`` the top's chains pass from the register port's flops, whose tree
is short, into core flops behind about 1 ns of tree, so hold fails inside the
top; ``capture`` gives the same figures as ``shift``. The 39 unconstrained
endpoints are scan inputs of top flops in ``func``.

Not run
-------

The shift simulation of the routed top (``make shift-top``, about an hour
and a quarter) was started after the GDS but did not complete, so the routed
top has no shift result. The shift-load drop above uses the estimated flop
toggle rate instead of its activity.
