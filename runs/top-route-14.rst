Top route 14: make signoff with derated output arcs in the tile views
=====================================================================

Commits ``7d5e884`` to ``84170cd`` change three things, and ``make -j2
signoff`` ran them from a fresh build folder on 12 threads:

- The tile's views scale the clock-to-output arcs by the SDC's derates
  (0.95 in the FF view, 1.05 in the SS view), since the model writer leaves
  them out and sign-off derates no arc of a macro. The view logs read::

    View: 2260 input checks timed over slews of 0, 80, 160, 240, 320 ps, 264 output delay tables scaled by 0.95

- The ECO reads the flow SDC after its own extraction, so its port budgets
  count from the routed top's mean arrival instead of the tree stage's, and
  a data pin of a register whose clock it delayed takes up to three hold
  buffers while its hold is under 15 ps (on ``top-route-10``'s routed top,
  two on ``u_tap3/tile_row_valid`` SI, 17.3 ps after).
- The recipe-less pattern rule for the views' latency files cancelled
  itself, so a clean ``make`` stopped at the top's tree stamp; it is now a
  static pattern rule.

The tile's stages were current by their stamps (their inputs are those of
``tile-route-1``), so ``make`` wrote the views again and ran the tile's
whole sign-off (``SIGNOFF PASS pfp_tile: 27 passed``). The new views
changed the top's synthesis stamp, and the top was rebuilt from synthesis.

The build
---------

============================  =========================================
stage                         result
============================  =========================================
synthesis to global route     about 35 minutes, no overflow (22.4% usage)
global route repair           setup +0.08 ps, hold -2.9 ps in its view
detailed route                47.6 minutes, 0 violations, 957,075 um
ECO                           setup -52.3 -> -3.4 ps, 830 slew buffers,
                              10 clock gates with 18 buffers
ECO route                     50.6 minutes, 0 violations
threshold stage               setup -23.1 -> +5.2 ps, hold -7.5 ->
                              +5.0 ps, 289 cells, 48 slew violations
============================  =========================================

Sign-off
--------

The whole run ends ``SIGNOFF FAIL`` with 29 checks passed (drc, lvs, ir,
clocks, routing, mutants among them) and two failed::

  FAIL  electrical   10 of 19 items passed, 171 s
        fail slew/func/SS: 48 pins over; worst u_tap2/gen_slot[3].slot_data[101]$_DFF_P_/SE 0.453 ns (at most 0.32), ...
  FAIL  slack        65 of 69 items passed, 180 s
        fail hold/shift/FF: -0.013745 ns (at least 0), cmd_data[1] to u_sequencer.lookahead_layer[1]$_DFF_P_/D; 60 of 17505 endpoints miss, by 0.3267 ns in all
        fail output_hold/shift/FF: -0.004813 ns (at least 0), u_snapshot.z_out[4]$_DFFE_PP_/QN to snap_z[4]; 56 of 460 endpoints miss, by 0.08499 ns in all
  SIGNOFF FAIL pfp_top (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt

Setup is met in every mode (+5.2 ps at SS in ``func``), and hold in
``func`` (+5.0 ps at FF). Power 92.1 mW, drop 1.85% (estimate), cell area
4,586.5 um2, clock slew 59.4 ps.

Both misses come from the ECO:

- The 48 slew pins are the SE pins of one scan enable net in tap 2 (52
  loads spread over 111 um in one column). The ECO took it as over 256 ps
  and gave it a BUFx4 halfway buffer, placed in the middle of the column,
  which cannot drive it.
- The written SDC that the ECO used to read carries the tree stage's test
  clocks and shift budgets as well as its port budgets. Reading the flow
  SDC instead left the ECO's hold repair without the test clocks, so the
  port paths in ``shift`` and ``capture`` (``cmd_data`` into the sequencer,
  ``snap_z`` out of the snapshot) were not repaired.

Commit ``78a0841`` adds the tree stage's test clocks and shift budgets to
the ECO after the flow SDC and gives a net of more than three loads a
BUFx12f halfway buffer. ``top-route-15`` is that ECO on this run's routed
database. The own checks of this run were not run; ``make`` was stopped
after the top's sign-off.
