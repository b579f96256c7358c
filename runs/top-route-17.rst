Top route 17: gated output registers, test control trees, fitted RC
===================================================================

``make -j2 signoff`` at commit ``1c301f2`` from a fresh build folder, the
tile's stages current by their content stamps, the top built from
synthesis. Against ``top-route-16`` the correction output registers are
behind clock gates (``d10c404``). The sign-off configuration of commit
``0716e5e`` (the tester's strobe as the test modes' output budget) was
taken into the checkout before the sign-off runs began; it changes no
stage.

Tree and global route
---------------------

The free register tree came back to the depth of ``top-route-15``. The
control registers of taps 2 and 3 arrived 10 to 45 ps after their pair's
mean at SS instead of 90 to 165 ps, and the tree stage hung 116 registers
from nearer leaves and gave 27 a clock buffer of their own (72 in
``top-route-16``). Global route had no overflow (21.96%, 994,826 um). On
the fitted capacitances the repair after it found 629 slew violations
(739 buffers in 628 nets) and left::

  setup:  final | ... |  -16.743 |  -84341.6 |  -36.4 |  4 | u_tile7/row_data[314]
  hold:   final | ... |  -20.022 |  -203.377 | u_sequencer.command_action[0]$_DFFE_PP_/D

ECO and threshold stage
-----------------------

Extracted, the routed top reached the ECO with no slew violation::

  Before the ECO: setup -48.3 ps (TNS -3779.1 ps), hold -43.1 ps (TNS -470.0 ps), 0 slew and 0 capacitance violations
  ECO: 289 nets over the slew limit, 296 buffers, 3 nets split into groups
  ECO: 594 cells added, 295 sized

Against ``top-route-15`` (setup -52.3 ps, hold -22.4 ps, 830 slew nets,
1,203 cells added) the slew work left to the ECO fell to a third and the
added cells to a half, but setup and hold are as far from the bars. The
ECO's setup repair stopped at -47.2 ps on the row inputs of tile 7 and its
hold repair at -15.7 ps on ``u_sequencer.command_action``. The threshold
stage on sign-off's parasitics took setup to -32.2 ps and hold in ``func``
to +0.6 ps. Detailed route and the ECO route ended with 0 violations.

Sign-off
--------

::

  SIGNOFF FAIL pfp_top (not signed off): 25 passed; failed: grid, ir, clocks, electrical, record; open: slack

- grid and ir: 548 supply pins of the scan enable and ``test_mode`` tree
  buffers on no net. The global connections pass over dont_touch cells,
  and the tree made its buffers dont_touch before the last global connect.
  Fixed at placement and in the threshold stage (``f26643e``). That
  threshold stage was run again on the same ECO in a copy of the build
  folder (``Connected 548 open supply pins of dont_touch cells.``), and its
  whole sign-off run passed grid and ir (1.739% VDD, 1.865% VSS)::

    SIGNOFF FAIL pfp_top (not signed off): 27 passed; failed: clocks, electrical, record; open: slack
- electrical: every slew, capacitance and fanout item passes; the check
  fails only because ``signoff/pending`` still listed it.
- slack: setup -32.2 ps at SS in ``func`` on 12 row inputs of tile 7 from
  ``u_tap3`` (the last repeater to ``row_data[318]`` takes 96 ps of wire),
  and hold -26.1 ps at FF in ``shift`` and ``capture`` from ``cmd_valid``
  into ``u_sequencer.command_action[0]`` (23 endpoints).
- clocks: port skew at SS, 29 of 543 port registers more than 44.4 ps from
  their domain's mean, worst ``u_sequencer.lookahead_opcode[2]`` at +80.5 ps.
  These are the command port's registers, which the tree stage hangs from
  other leaves toward the mean.
- record: the main figures moved from the recorded row (cell area 4,700.2
  against 4,545.5 um2, 19,765 synthesized cells against 20,306).

Passed among the 25: drc, lvs, routing, equiv, rtl, crossings (with the
core reset's synchronizer on ``clk_rd``), structure, bench, gatesim,
mutants, coverage, sdc, power (91.6 mW), goals (die area) and the tile's
whole run (``SIGNOFF PASS pfp_tile: 28 passed``).

==========================  =============  =============
figure                      top-route-15   top-route-17
==========================  =============  =============
slew nets before the ECO    830            289 (0 over the limit)
cells added by the ECO      1,203          594
setup before the ECO, SS    -52.3 ps       -48.3 ps
hold before the ECO, FF     -22.4 ps       -43.1 ps
setup at sign-off, SS       -2.9 ps        -32.2 ps
hold at sign-off, FF        -4.0 ps        -26.1 ps
electrical (slew)           40 pins        0 pins
synthesized cells           20,306         19,765
==========================  =============  =============

Own checks, IR table and views
------------------------------

Run on the build with the threshold stage of ``f26643e``:

- SLVT 2.44% (773 of 31,663 cells); hold cells 6.00% (3,839, 282.0 of
  4,700.2 um2), 7.08% on ``top-route-15``.
- Shift simulation ``SHIFT PASS: 39 chains, 35443 bits``; capture
  simulation ``CAPTURE PASS`` for every scan clock alone, 34,094 flops
  checked after each pulse; the tile's runs pass too.
- Shift-load drop on the simulation's activity: tile 0.052% VDD, 0.051%
  VSS; top 0.679% VDD, 1.950% VSS (estimate).
- ``IR TABLE PASS: the levels add up to VDD 2.239%, VSS 2.395% at 1.25
  times the higher load, against 3.0%`` (estimate).
- Mutant proofs, four-state check and floorplan checks pass; ``make views``
  passes with the top's LEF pin order as the integration notes give it.
- Flat timing fails where sign-off does (setup -27.85 ps into tile 7 at SS,
  hold -26.23 ps at FF in the test modes). The phase-boundary hold fails
  because the top's least hold slack in shift, on the command port's input
  path, bounds every boundary into the top; the worst boundary path seen
  is +6.0 ps, ``u_tile1/rdo_data[84]`` into the gather register.
