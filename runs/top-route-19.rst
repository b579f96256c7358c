Top route 19: the release rebuild from a fresh build folder, cut off
====================================================================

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

The working session ended before the run did, in the ECO's routing; the
sections below give what it reached. The top's sign-off run, the own
checks and the views were not reached.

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
and wire-load estimates for the new ones (EST-0027), so the routed result
can differ. The ECO's routing of every net did not end within the
session; the threshold stage, which took ``top-route-17`` from -47.2 to
-32.2 ps, was not reached.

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
top, ECO script               about 20
============================  =====================================

The tree stage's own script, with its per-register edits, takes most of
that stage, and the top's detailed route takes well over an hour. Together with
the ECO's second routing of every net, the rebuild does not fit in one
working session with its checks in series. The Makefile of ``341ba13``
runs the own checks on the layouts and the views beside the sign-off runs.

Checks run beside it
--------------------

On the same checkout and build folder, while the top was routed: the
mutant proofs (``MUTANT PROOFS PASS``), the four-state check
(``XCHECK PASS``) and the tile's floorplan check (``Floorplan check
passed``, 53.70% utilization, 699 pins on the east edge, 3,527 scan
flops).

What this run leaves open
-------------------------

- The ECO's routing, the threshold stage, the top's sign-off run, the own
  checks, the IR table and the views of this commit: not reached.
- Whether the ECO's -10.9 ps of setup and the port registers' new clock
  buffers close slack and port skew at sign-off.
