Top route 19: the release rebuild from a fresh build folder
===========================================================

``make -j2 signoff`` at commit ``91cee09`` on a clean clone, in a build
folder that started empty, with the thread counts that the Makefile pins
(8 for the tile's stages, 12 for the top's). It was to be the release
rebuild: every stage from synthesis, then both sign-off runs, the own
checks and the views.
Against ``top-route-17`` (commit ``1c301f2``) it carries the threshold
stage's supply connections of ``f26643e`` and the ECO of ``84dd083`` (port
register clock buffers, input-port registers delayed no further than 25 ps
past the mean, a buffer halfway along each long wire of a failing setup
path). No stage ahead of the ECO changed.

The first working session ended in the ECO's routing. The next one
found the build folder intact and ran ``make -j2 signoff`` again in the
same clone, at ``ee9c2f7`` and then at ``9eb4e31``. Neither commit changes
a stage ahead of the threshold stage (the stages are stamped by the
content of their inputs), so the tile's and the top's stages up to the
ECO's script were taken from the first session, and the ECO ran again
from its script on.

Tile
----

The tile's stages ran from synthesis and its whole sign-off run passed::

  SIGNOFF PASS pfp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``lock`` is not applicable because the clean clone lies in a folder with no
locked limits beside it; ``signoff lock`` in the project's own checkout
passes (``LOCK PASS``, 0 of 2 locked files missing or changed). Every figure
equals ``tile-route-1``: setup +33.4 ps at SS, hold +8.4 ps at FF in each
mode, 58.2% routed utilization, 0 DRC, 2.09 mW, 0.231% drop. The tile's
detailed route took 47 minutes on 8 threads.

Top to global route
-------------------

Placement, the tree stage and the repair after global route gave the
figures of ``top-route-17`` to the last digit, so these stages repeat
exactly at the pinned thread count::

  global route: 0 overflow, 21.96% usage, 994,826 um
  repair_design: Found 629 slew violations. Inserted 739 buffers in 628 nets.
  repair_timing: final | 21 | 222 | 33 | ... | -16.743 | -84341.6 | -36.4 | 4 | u_tile7/row_data[314]
  hold:          final | 0 | 1 | 0 | +0.1% | -20.022 | -203.377 | u_sequencer.command_action[0]$_DFFE_PP_/D

The tree stage's repair left hold at -80.4 ps on
``u_sequencer.lookahead_opcode[2]`` (1,032 endpoints found, one buffer
inserted, RSZ-0064), the late command-port registers of ``top-route-17``
again; the repair after global route took it to -20.0 ps.

Routed top and the ECO's repair
-------------------------------

Detailed route ended with 0 violations and 938,577 um of wire after 1 h
46 min on 12 threads (26.3 GB). Extracted by the ECO, the routed top read
almost what ``top-route-17``'s did (whose figures in brackets)::

  Before the ECO: setup -47.1 ps (TNS -3267.0 ps), hold -42.9 ps (TNS -390.4 ps), 0 slew and 0 capacitance violations
                  [setup -48.3 ps (TNS -3779.1 ps), hold -43.1 ps (TNS -470.0 ps), 0 and 0]

The ECO of ``84dd083`` then did, in its own words::

  ECO: 299 nets over the slew limit, 302 buffers, 2 nets split into groups
  ECO: 11 clock gates delayed with 21 buffers
  ECO: 1 late port register groups by branch take 5 clock buffers, 0 early ones are delayed (0 pins not found)
  ECO: 29 registers behind input ports take 77 clock buffers
  ECO: 137 buffers on long wires of failing setup paths
  ECO: 9 hold buffers on the data pins of 29 delayed registers
  ECO: 947 cells added, 146 sized

The five port clock buffers take the 34 late port registers of the
sequencer and the pulse merge (the latest of each group 70.5 to 86.1 ps
after the ``clk_core`` mean at SS, the cause of ``top-route-17``'s port
skew and test-mode hold misses) from ``clock_balance_3_out`` and
``clock_balance_8_out``, about 620 ps into the tree. The long-wire buffers
sit on 52 row inputs of tile 7, 50 of tile 6 and 35 repeaters ahead of
them (35.0 to 72.9 ps of wire each). With them, the setup repair started
at -31.1 ps (166 endpoints) and stopped at -10.9 ps (TNS -33.3 ps, 21
endpoints, ``u_tile7/row_data[242]``), where on ``top-route-17`` it had
stopped at -47.2 ps; hold repair ended at +2.0 ps with 396 buffers. These
are the repair's own figures, on the ECO's extraction for the kept nets
and wire-load estimates for the new ones (EST-0027).

ECO routing and threshold stage
-------------------------------

The ECO's own words repeated to the last digit in the second session. Its
routing of every net ended with 0 violations and 943,715 um after 1 h 32
min on 12 threads (26.6 GB). On sign-off's parasitics of that layout the
threshold stage read::

  Before: setup -37.5 ps (TNS -2168.4 ps), hold -73.4 ps (TNS -851.9 ps), 0 slew violations
  Round 1, 570 cells swapped: setup -12.6 ps (TNS -21.4 ps), hold -73.4 ps (TNS -851.9 ps)
  Hold round 1, 211 cells to RVT: setup -12.6 ps (TNS -21.4 ps), hold -49.5 ps (TNS -324.1 ps)
  Clock leaves, round 2, 5 swapped: setup -12.6 ps (TNS -30.7 ps), hold -7.5 ps (TNS -107.2 ps)
  After: setup -12.6 ps (TNS -30.7 ps), hold -7.5 ps (TNS -107.2 ps), 0 slew violations

So the routed ECO came out 26.6 ps worse in setup and 75.4 ps worse in
hold than its repair had estimated. The new buffers were timed on wire
loads, and their routed wires are longer. The threshold stage's first
run stopped on its first slew violator, the output port ``scan_out[12]``
(316.8 ps against the stage's 300 ps target), because the timer names a
port as a pin without an instance. ``9eb4e31`` looks ports up as ports,
and the stage then ran through.

Sign-off
--------

The tile passed again, in ``make signoff`` and with ``--release``::

  SIGNOFF PASS pfp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top's run in ``make signoff``::

  SIGNOFF FAIL pfp_top (not signed off): 26 passed; failed: routing, record; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt

- slack: setup -12.6 ps at SS in ``func`` on 6 row inputs of tile 7 from
  tap 3 (``u_tile7/row_data[314]``); hold -18.9 ps at FF in ``shift`` and
  ``capture`` from ``cmd_valid`` into ``u_sequencer.command_action[0]``
  (36 endpoints), -7.5 ps at FF in ``func`` (27 endpoints), -7.4 ps at SS
  from tableau bank 2's read data into ``access_read_data`` (8 endpoints,
  typical-only SRAM view) and -1.4 ps at TT (4 endpoints).
- clocks: port skew 101.0 ps at SS on ``u_pulse_merge.valid_a``, 28 of 543
  port registers more than 44.4 ps from the ``clk_core`` mean (79.9 ps at
  TT, 69.9 ps at FF). The ECO's port clock buffers were placed to bring
  these registers within 25 ps of the mean on estimated wires; routed,
  they arrive later than before the ECO.
- routing: ``openroad exited with -9``. The kernel's out-of-memory killer
  stopped one 9.3 GB router check, since a second sign-off run of the top
  (with ``--release``) was judging the same layout beside it. That run
  passed ``routing``, 6 of 6 items.
- record: ``runs/signoff.csv`` still held ``top-route-17``'s figures.

Everything else passed: drc (258 rules, 0 markers), lvs, ir (1.743% VDD,
1.869% VSS against the top's 2.0%), power (91.96 mW at TT), coverage (100%
of lines, 99.5% of branches), mutants (29 of 30), bench, gatesim, equiv,
crossings, electrical, corners and the goals (die 106,286 um2, latency 7,
32 cycles a layer).

With ``--release`` the top read::

  SIGNOFF FAIL pfp_top (not signed off): 27 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt

The release bars fail the open items, and ``routing`` passed there.

Own checks
----------

On the release build, from ``make signoff``:

- passed: SLVT share (tile 0.42%, top 3.26% of cells), hold-buffer area
  (tile 3.81%, top 6.13% of cell area), the tile's and the top's floorplan
  checks (53.70% tile utilization, 4.06 um gaps), the four-state reset
  check (``XCHECK PASS``), the mutant proofs (``MUTANT PROOFS PASS``), the
  chain descriptions (tile 4 chains of 3,527 scan cells, top 39 chains of
  34,094, no chain across a phase), the tile's shift simulation (``SHIFT
  PASS: 4 chains, 3597 bits checked at scan_out``) and its capture
  simulation of each scan clock alone;
- built and read back: the views of both levels (GDS, LEF, Liberty at SS
  and FF, netlist, SPEF per corner, SDC per mode) and the top's LEF pin
  order against the integration notes;
- failed: flat timing, on the paths that sign-off reports (setup -8.03 ps
  at SS into tile 7, hold -19.13 ps at FF in the test modes from
  ``cmd_valid``), and the phase-boundary hold, whose boundary paths all
  hold (worst +6.9 ps at FF) but which the top's -18.9 ps bounds;
- not finished when the release was tagged: the top's shift and capture
  simulations, which ran on one core each for over two hours beside the
  sign-off runs, and so the IR table of both loads, which reads the shift
  simulation's activity. Their last complete results are those of
  ``top-route-17`` (the same checks passed there).

Stage times
-----------

============================  =====================================
stage                         minutes
============================  =====================================
tile, synthesis to GDS        about 70
tile sign-off                 about 15
top, synthesis to placement   about 15
top, tree stage               55 (54 of them in ``post_cts.tcl``)
top, global route             28
top, detailed route           106
top, ECO script               about 17
top, ECO routing              92
top, threshold stage          28
top sign-off                  95, beside its ``--release`` run
============================  =====================================

The tree stage's own script takes most of that stage, and the top is
routed twice. The whole rebuild took two working sessions.

What this run leaves open
-------------------------

- Setup, hold and port skew at the top, as above. The ECO's buffers need
  routed wire delays before they are sized and placed, or a margin for
  the wires that their estimate misses.
- The top's ``routing`` item of ``make signoff``, which the out-of-memory
  killer stopped; it passed in the ``--release`` run on the same layout.
