Top route 15: the ECO with test clocks and stronger slew buffers
===============================================================

Commit ``78a0841`` gives the ECO the tree stage's test clocks and shift
budgets after the flow SDC, and a BUFx12f halfway buffer to every net of
more than three loads. ``make -j2 signoff`` ran it on the routed database
of ``top-route-14``, copied into a fresh build folder; the stamps of every
stage up to detailed routing were current, so the ECO, its routing, the
threshold stage and both sign-off runs ran again.

The ECO's log::

  Before the ECO: setup -52.3 ps (TNS -1056.9 ps), hold -22.4 ps (TNS -3165.8 ps), 47 slew and 0 capacitance violations
  ECO: 830 nets over the slew limit, 830 buffers halfway
  ECO: 10 clock gates delayed with 18 buffers
  [INFO RSZ-0046] Found 312 endpoints with hold violations.
      final |       0 |      93 |            0 |    +0.0% |  -5.408 | -16.643 | u_sequencer.lookahead_layer[3]$_DFF_P_/D
  ECO: 1203 cells added, 123 sized

With the test clocks in view, the hold repair found 312 endpoints against
235 and stopped at -5.4 ps on the command port's path into the sequencer,
where setup in ``func`` leaves it no room within the 40 ps setup margin.
The ECO's routing ended with 0 violations. The threshold stage::

  Before: setup -40.7 ps (TNS -3364.2 ps), hold -8.5 ps (TNS -21.4 ps), 42 slew violations
  Round 1, 479 cells swapped: setup -0.6 ps (TNS -0.6 ps), hold -8.5 ps (TNS -21.4 ps), 42 slew violations
  Hold round 1, 45 cells to RVT: setup -0.6 ps (TNS -0.6 ps), hold 4.7 ps (TNS 0.0 ps), 42 slew violations
  After: setup -0.6 ps (TNS -0.6 ps), hold 5.1 ps (TNS 0.0 ps), 42 slew violations

The scan enable net
-------------------

The stronger buffer did not mend the scan enable net of taps 2 and 3.
Read from the final database, the BUFx12f (``eco_slew_193``) sits at
y = 167.8 um and drives 52 loads in one column from y = 120.3 to
231.2 um: the SE pins of ``u_tap2`` and ``u_tap3`` slot registers, four
clock gates and a BUFx3 (``place19324``) that drives 31 more SE pins
locally. The stage's slow-corner report reads 391.5 ps at
``u_tap2/gen_slot[3].slot_data[101]`` SE and 390.5 ps at the BUFx3's
input, so the slew is the wire's, over 111 um, and no size of buffer at
one point mends it. The net needs its loads split into groups along the
column, each with a buffer of its own, which is not written yet.

Sign-off
--------

The whole run (``make signoff``, without ``--record``) fails slack and
electrical::

  FAIL  electrical   10 of 19 items passed, 145 s
        fail slew/func/SS: 40 pins over; worst u_tap2/gen_slot[3].slot_data[101]$_DFF_P_/SE 0.3915 ns (at most 0.32), ...
  FAIL  slack        66 of 69 items passed, 151 s
        fail setup/func/SS: -0.00289 ns (at least 0), corr_ready to u_pulse_merge.out_data[111]$_DFFE_PP_/D; 4 of 17508 endpoints miss, by 0.004959 ns in all
        fail output_hold/shift/FF: -0.004047 ns (at least 0), u_snapshot.z_out[4]$_DFFE_PP_/QN to snap_z[4]; 46 of 460 endpoints miss, by 0.0521 ns in all
        fail output_hold/capture/FF: -0.004047 ns (at least 0), u_snapshot.z_out[4]$_DFFE_PP_/QN to snap_z[4]; 46 of 460 endpoints miss, by 0.0521 ns in all
  SIGNOFF FAIL pfp_top (not signed off): 29 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt

The test clocks closed the input holds of ``top-route-14`` (``cmd_data``
into the sequencer, -13.7 ps); the output holds on ``snap_z`` in the test
modes went from -4.8 to -4.0 ps and are still short, and the threshold
stage's last swaps leave ``corr_ready`` 2.9 ps short at SS, where it read
-0.6 ps. Drc, lvs, ir (1.85%, estimate), clocks (57.8 ps), routing,
mutants and the rest pass; hold in ``func`` is +5.1 ps at FF, power
92.1 mW, cell area 4,594.0 um2. The tile's whole run in the same
``make`` passes (``SIGNOFF PASS pfp_tile: 27 passed``).

``make signoff`` stopped when the top's run failed, so the own checks did
not follow; ``make own-checks`` ran them on the same build afterwards, and
the Makefile now runs them after a failed verdict too.

Own checks
----------

::

  PASS slvt_share pfp_top: 777 of 32536 cells SLVT, 2.39% against 28%, area 91.5 of 4594.0 um2 (1.99%), 6_final.odb
  PASS hold_buffer_area pfp_top: 4441 hold cells, 325.2 of 4594.0 um2 (7.08%) against 8%, ...
  PASS shift_ir pfp_top: VDD 0.623% (4.36 mV), VSS 1.739% (12.17 mV), against 2.0% at 1.0 times the load (2.5% at 1.25 times), ... estimate
  FLAT func SS: port budgets of clk_core count from u_tap0/gen_slot[1].slot_data[10]$_DFF_P_/CLK, -0.13 ps from sign-off's u_tap2/gen_slot[3].slot_data[35]$_DFF_P_/CLK
  FLAT func SS: setup overall      -2.25 ps  corr_ready -> u_pulse_merge.out_data[111]$_DFFE_PP_/D
  FLAT func SS: setup crossing      9.46 ps  u_tap3/gen_slot[0].slot_data[58]$_DFF_P_/QN -> u_tile7/lane[5].shot_lane.next[20].value[0]$_DFF_P_/D
  FLAT func FF: hold  crossing      4.70 ps  u_tile3/rdo_data[122]$_SDFF_PP0_/QN -> u_pulse_merge.gather_odd[122]$_DFF_P_/D
  FLAT shift FF: hold  overall      -4.42 ps  u_snapshot.z_out[4]$_DFFE_PP_/QN -> snap_z[4]
  FLAT shift FF: hold  crossing     10.59 ps  u_tile0/rdo_data[119]$_SDFF_PP0_/QN -> u_pulse_merge.gather_even[119]$_DFF_P_/D
  FLAT TIMING FAIL

Flat timing now reads what sign-off reads. Every path across the tile
boundary passes in every mode and corner: hold out of the tiles, which
missed by 4.2 ps at FF on ``top-route-10`` through the underated output
arcs, is +4.7 ps, and the ECO repaired it at the top since the views now
carry the derates. The flat session fails only on the two port paths that
sign-off fails too (-2.25 against -2.89 ps, -4.42 against -4.05 ps), and
each clock's reference register lies within 0.25 ps of sign-off's. The
tile utilization, tile gaps (4.06 um), the four-state reset check and the
tile's shift-load drop (0.035%) pass as before.

The chain description was written again from this top (``scan/``); the
rebuild reordered the top's chains, and the counts are unchanged (39
chains, 34,091 scan cells; the tile's four chains are as before).

The shift simulation of the tile passes. The top's first shift simulation
failed, because it read the committed chain description, which was still
that of ``top-route-13``::

  SHIFT FAIL: flop 1 of chain scan_in[32] holds 0 after shift 883, expected 1
  SHIFT FAIL: 28320 errors, 35446 bits checked at scan_out, 340910 of 340910 flop states checked

The simulation now depends on ``make chains``, which writes the
descriptions from the final databases first. Run again with the new
description, the top's simulation passes::

  SHIFT PASS: 39 chains, 35446 bits checked at scan_out, 34091 flops checked after each of 10 shifts

=====================  ================  ================  ================
figure                 ``top-route-13``  ``top-route-14``  this run
=====================  ================  ================  ================
setup, sign-off        +2.6 ps           +5.2 ps           -2.9 ps
hold, sign-off         -4.3 ps           -13.7 ps          -4.0 ps
slew pins over 0.32    0                 48 (0.453 ns)     40 (0.3915 ns)
cell area              4,545.5 um2       4,586.5 um2       4,594.0 um2
=====================  ================  ================  ================

Next
----

Commit ``8864f77`` splits a slew net of more than three loads whose loads
span over 40 um into groups along its longer axis, each with a buffer at
its middle. On this run's routed database the ECO stage splits three nets,
the scan enable net into three groups of 16 to 18 loads; it has not been
routed or signed off.
