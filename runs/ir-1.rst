IR 1: both loads of top-route-15 at 1.0 and 1.25 times
=======================================================

The static drop of each level and rail was collected for the two loads of
``top-route-15`` (``make signoff`` at commit ``78a0841``), and the levels were
added at 1.25 times the higher load of each, against the specification's 3%
per rail. ``checks/ir_table.py`` makes the table (``make ir-table``).

Workload
--------

Sign-off measures the testbench's sustained run (``test=workload``) at
1.0 times, at TT and 0.70 V. Each tile counts at the power of its own run,
and each SRAM at its Liberty power plus 3.5 mW (tableau) or 0.8 mW
(snapshot), which gives 6.69 and 5.30 mW a macro::

  pfp_tile  total     2.091 mW on the run test=workload, mode func, corner TT
  pfp_tile  drop/VDD  0.23057 % (at most 0.4), 1.61 mV at clkbuf_1_1__f_clk (20.358, 84.51)
  pfp_tile  drop/VSS  0.221 % (at most 0.4), 1.55 mV at hold2487 (20.493, 84.24)
  pfp_top   total     92.06 mW on the run test=workload, mode func, corner TT
  pfp_top   drop/VDD  1.7311 % (at most 2), 12.1 mV at u_snapshot.u_bank_x.u_macro (7.18, 705.504)
  pfp_top   drop/VSS  1.8501 % (at most 2), 13 mV at u_snapshot.u_bank_x.u_macro (7.18, 705.504)

Shift load
----------

The own check ``checks/shift_ir.tcl`` estimates the shift of random
patterns at 100 MHz. In ``make signoff`` it ran without the shift
simulation's VCD, so its figures rest on a flop toggle rate of 0.5 a shift
cycle (tile 1.45 mW, 0.035%; top 44.62 mW, VDD 0.623%, VSS 1.739%). We ran it
again on the same databases with the VCD of the top's shift simulation
(``SHIFT PASS: 39 chains, 35446 bits``), with the tile scopes
``shift_bench.dut.u_tile0`` to ``u_tile7`` and the top scope
``shift_bench.dut``. The VCD holds the ten shift cycles after the chains
are full.

The top's run fails on that VCD as the check is written. The tiles' nets
lie under the top's scope and name no net of the top::

  FAIL shift_ir: 174310 of the 208275 signals of shift_bench.dut name no net of .../pfp_top/vt/6_final.odb

With the tile scopes removed from a copy of the VCD, 390 clock nets of the
tap slots still do not match, because the database escapes the ``/`` in
names such as ``clknet_4_9__leaf_u_tap3\/gen_slot\[0\].slot_clk``::

  FAIL shift_ir: 390 of the 34355 signals of shift_bench.dut name no net of .../pfp_top/vt/6_final.odb

With those names escaped in the copy as well, both levels pass::

  PASS shift_ir pfp_tile: VDD 0.055% (0.38 mV), VSS 0.052% (0.37 mV), ..., cells 2.47 mW, macros 0.00 mW,
    activity of shift_bench.dut.u_tile6 in shift.vcd over 10 shift cycles, 100.0% of driven nets
  PASS shift_ir pfp_top: VDD 0.679% (4.76 mV), VSS 1.936% (13.55 mV), ..., cells 5.10 mW, macros 48.86 mW,
    activity of shift_bench.dut in top_only_fixed.vcd over 10 shift cycles, 100.0% of driven nets,
    estimate with SRAMs at 3.5 and 0.8 mW and tiles at their own shift power

Scaling to 1.25 times
---------------------

Static drop in a linear grid with fixed sources scales with the current. We
checked this on the tile in an OpenROAD session of its own, with no Liberty
read, each instance at its power from sign-off's power table and the
platform's sheet resistances. At 1.0 times it gives sign-off's figures, and
at 1.25 times the drop grows by 1.2497 (VDD) and 1.2502 (VSS), within the
1 uV steps of the voltage file::

  SCALING VDD x1.00 power 2.0906 mW worst drop 1.6140 mV (0.2306%) at clkbuf_1_1__f_clk
  SCALING VSS x1.00 power 2.0906 mW worst drop 1.5470 mV (0.2210%) at FILLER_307_356
  SCALING VDD x1.25 power 2.6133 mW worst drop 2.0170 mV (0.2881%) at clkbuf_1_1__f_clk
  SCALING VSS x1.25 power 2.6133 mW worst drop 1.9340 mV (0.2763%) at FILLER_307_356

The table's 1.25 times figures are therefore 1.25 times the measured ones.

Results
-------

The higher load of each level is the one that draws more power there:

========  ========  ========  ===========
level     workload  shift     higher load
========  ========  ========  ===========
pfp_tile  2.09 mW   2.47 mW   shift
pfp_top   92.06 mW  53.96 mW  workload
========  ========  ========  ===========

========  ====  ========  ======  =============  ============
level     rail  workload  shift   1.25 x higher  1.25 x worse
========  ====  ========  ======  =============  ============
pfp_tile  VDD   0.231%    0.055%  0.069%         0.288%
pfp_tile  VSS   0.221%    0.052%  0.065%         0.276%
pfp_top   VDD   1.731%    0.679%  2.164%         2.164%
pfp_top   VSS   1.850%    1.936%  2.313%         2.420%
sum       VDD   1.962%    0.734%  2.233%         2.452%
sum       VSS   2.071%    1.988%  2.378%         2.696%
========  ====  ========  ======  =============  ============

::

  IR TABLE PASS: the levels add up to VDD 2.233%, VSS 2.378% at 1.25 times the higher load, against 3.0%
  (the worse load of each level: VDD 2.452%, VSS 2.696%); estimate, since the top counts the SRAMs at their given power

Every level stays within its share (0.5% and 2.5% at 1.25 times), and the
sum stays under 3% on both rails whichever load is taken at each level.
The tile draws more in shift but drops four times less, because its
workload drop peaks at the clock buffers, which run at 1.125 GHz there and
at 100 MHz in shift. The top's drop peaks at the snapshot macro in the
north-west corner of the head (``u_snapshot.u_bank_x.u_macro``), about
35 um from the nearest VSS bump at (25, 675), and the tableau banks come
next (up to 7.4 mV on VSS). Over the tiles the top's drop is 0.7 to
1.7 mV, so the sum of the two worst figures, which lie in different places,
is an upper bound.

Map
---

``runs/pictures/pfp_top_ir_map.png`` is generated by ``checks/ir_map.py``
(``make ir-map``) from sign-off's voltage files of the workload, the top's
higher load. VDD is on the left and VSS on the right, on one colour scale
from 0 (dark blue) to the 12.95 mV peak (red, bar on the right). Each pixel
takes the worst cell in it, and each macro the drop at its supply pins.
Tiles and SRAMs are outlined in white, the 16 um bump pads of the rail in
black, and the peak is marked with a white cross.

Estimates and what was not checked
----------------------------------

- The top's figures and the sums are estimates, because they rest on the
  given SRAM powers and the typical-only SRAM views. The tile's figures do
  not.
- The two loads of a level are judged on different grid models. Per watt,
  the shift check's model gives the top an average drop 1.7 times (VDD) and
  4.5 times (VSS) that of sign-off's (VSS 5.62 mV at 54.0 mW against
  2.11 mV at 92.1 mW), while on the tile the two agree. The cause (the
  shift check's M8 and M9 resistance or its 0.1 um feed points) was not
  found, and the shift check was not run on the workload's power to compare.
- The SRAMs count 6.69 and 5.30 mW in the workload and 3.5 and 0.8 mW in
  shift.
- The shift activity comes from ten shift cycles of a timing simulation at
  the fast corner, and counts its glitches (2,516 of the 21,740 bits of
  ``u_tile6`` toggle more than once a cycle, up to four times, in the
  product trees). The workload's activity has no glitches.
- The shift figures with the VCD come from copies of the VCD edited as
  described above, not from ``make own-checks``.
- Dynamic drop and current density were not checked.
