Top route 12: the new threshold stage on the ECO of top-route-10
===============================================================

Commit ``d87ac97`` sets the ECO back to ``top-route-10``'s 20% slew
target and keeps the threshold stage of ``b935505`` (the ``func`` SDC read
after sign-off's parasitics, SLVT for the leaf of a slow register clock
pin). Its ECO stamp matched ``top-route-10``'s, so ``make top-final`` in a
copy of that build area redid only sign-off's parasitics of the ECO's top
(already current), the threshold stage, the final report and the GDS.
The stage::

  Before: setup -12.4 ps (TNS -228.9 ps), hold -4.0 ps (TNS -6.8 ps), 7 slew violations
  Round 1, 226 cells swapped: setup 5.1 ps (TNS 0.0 ps), hold -4.0 ps (TNS -6.8 ps), 3 slew violations
  Hold round 1, 197 cells to RVT: setup 5.1 ps (TNS 0.0 ps), hold 2.5 ps (TNS 0.0 ps), 3 slew violations
  Clock leaves, round 2, 1 swapped: setup 5.1 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps), 3 slew violations
  Clock pin slew, 1 leaves over 65 ps, 1 to SLVT: setup 5.1 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps), 3 slew violations
  ECO: 448 cells changed flavor

Read with today's port budgets, setup before the stage is -12.4 ps with
a TNS of -228.9 ps, against -139.4 ps in ``top-route-10``'s stage, which
read the tree stage's budgets. The leaf of ``u_tap3/tile_row_valid``
(``clkbuf_leaf_87_clk_top_regs``) went to SLVT.

Sign-off
--------

The whole run, with ``--record``, ends ``SIGNOFF FAIL`` with 28 checks
passed (drc, lvs, ir, mutants, gatesim, equiv among them)::

  FAIL  electrical   16 of 19 items passed, 352 s
        fail slew/func/SS: 3 pins over; worst u_tap3/gen_slot[2].slot_data[70]$_DFF_P_/D 0.3322 ns (at most 0.32), u_tap3/gen_slot[0].slot_data[85]$_DFF_P_/D 0.3295 ns (at most 0.32)
  PASS  slack        69 of 69 items passed, 355 s
  FAIL  clocks       36 of 39 items passed, 518 s
        fail slew/func/TT: 60.177 ps (at most 60), u_tap3/tile_row_valid$_SDFF_PN0_/CLK; 1 of 5881 pins over
  PASS  lvs          7 of 7 items passed, 618 s
  PASS  ir           2 of 2 items passed, 681 s

Slack passes in every mode (setup +5.1 ps, hold +2.6 ps), so the stage
and sign-off now agree on the port paths. Power is 92.0 mW and the cell
area 4,497.2 um2. The SLVT leaf took the clock pin from 62.3 to 60.18 ps, 0.18
ps over the limit. The slew pins are those of ``top-route-10``; their
drivers are SLVT already.

Own checks::

  PASS slvt_share pfp_top: 481 of 31462 cells SLVT, 1.53% against 28%, area 61.6 of 4497.2 um2 (1.37%), 6_final.odb
  PASS hold_buffer_area pfp_top: 3876 hold cells, 283.1 of 4497.2 um2 (6.30%) against 8%, 3852 named hold, 2732 new since placement and needed by hold at FF, 2708 both, 6_final.odb

The stage changes flavors only, so the chain description, the shift
simulation and the shift-load drop of ``top-route-10`` stand for this top
(no cell or wire moved); they were not run again. Flat timing was not run
again either.

=====================  ================  ================
figure                 ``top-route-10``  this run
=====================  ================  ================
setup, sign-off        -9.4 ps           +5.1 ps
hold, sign-off         +5.0 ps           +2.6 ps
slew pins over 0.32    3                 3
clock pins over 60 ps  1 (62.3 ps)       1 (60.18 ps)
SLVT cells             1.27%             1.53%
hold cells             6.30%             6.30%
=====================  ================  ================
