Top route 19: the release rebuild from a fresh build folder, cut off
===================================================================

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

The working session ended before the run did; the sections below give what
it reached. The own checks and the views were not reached, and neither was
the top's sign-off run.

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
figures of ``top-route-17`` to the last digit, so the flow repeats exactly
at the pinned thread count::

  global route: 0 overflow, 21.96% usage, 994,826 um
  repair_design: Found 629 slew violations. Inserted 739 buffers in 628 nets.
  repair_timing: final | 21 | 222 | 33 | ... | -16.743 | -84341.6 | -36.4 | 4 | u_tile7/row_data[314]
  hold:          final | 0 | 1 | 0 | +0.1% | -20.022 | -203.377 | u_sequencer.command_action[0]$_DFFE_PP_/D

The tree stage's repair left hold at -80.4 ps on
``u_sequencer.lookahead_opcode[2]`` (1,032 endpoints found, one buffer
inserted, RSZ-0064), the late command-port registers of ``top-route-17``
again; the repair after global route took it to -20.0 ps.

Stage times
-----------

==========================  ==========
stage                       minutes
==========================  ==========
tile, synthesis to GDS      about 70
tile sign-off               about 15
top, synthesis to placement 10
top, tree stage             55 (54 of them in ``post_cts.tcl``)
top, global route           28
top, detailed route         over 85
==========================  ==========

The tree stage's own script, with its per-register edits, takes most of
that stage, and the top's detailed route takes well over an hour. Together with
the ECO's second routing of every net, the rebuild does not fit in one
working session with its checks in series. The Makefile of ``341ba13``
runs the own checks on the layouts and the views beside the sign-off runs.

What this run leaves open
-------------------------

- The ECO of ``84dd083`` on this routed top, the threshold stage, the top's
  sign-off run, the own checks and the views: not reached.
- Since the routed top equals ``top-route-17``'s, the figures before the ECO
  are those of ``top-route-17`` (setup -48.3 ps, hold -43.1 ps).
