Top clock tree 2: SRAM clock pins on the register tree
======================================================

The top's tree was built again from the same placed database
(``make top-cts`` and ``make top-grt`` on commit ``517085c``, 8 threads),
after the fixes that ``top-cts-1`` called for. The global route that
followed had no overflow, so the database went on to detailed routing.

Cause of the first tree's latency
---------------------------------

Reading the first tree again showed that the clock mux of the core domain
drove its own tree root and ten chains of BUFx4 that fed the SRAM clock
pins, spread over the head. That load gave the AO21 a slew of 512 ps and a
delay of 169 ps, and every top register arrived about 170 ps later than the
mean that the tiles and SRAMs had been balanced to::

  11   75.5  511.6  168.8  222.8 ^ u_clock_mux_core/_4_/Y (AO21x2_ASAP7_75t_L)

The search for a tree net below each SRAM's target followed only cells named
``clk*`` and stopped at the first of the tree builder's wire buffers, so it
found none and hung each chain from the root. The wire buffers themselves
(BUFx12f, BUFx16f and BUFx10) come from the tree builder's repair of its
long root nets, not from placement: the placed database has no buffer on
any clock mux output. The removal of such buffers ahead of the tree, which
found none, was dropped.

Fix
---

- The search follows every buffer of the tree except clock gates and the
  script's own buffers, so an SRAM never hangs from a gated branch.
- Each SRAM clock pin gets a BUFx12 of its own at the tap point, so its
  wire does not load the tree net, and BUFx4 beside the pin until it is
  within 15 ps of its target.
- The taps' mean arrival, to which each tile's clock pin is balanced, is
  measured after the SRAM pins are on.
- Repair at global route runs again, since only a few endpoints fail after
  the tree.

Figures
-------

The flow's log after the tree and after global route::

  u_tableau_store.gen_bank\[4\].u_bank.u_ram/clk from delaynet_1_clk_core with 0 buffers, arrival 617.2 ps against 619.8
  u_snapshot.u_bank_x.u_macro/wclk from net17074 with 0 buffers, arrival 760.4 ps against 679.8
  u_tile6 with 0 buffers, clock pin arrival 474.4 ps against 484.6 (tap mean 685.7)
  [INFO RSZ-0032] Inserted 9499 hold buffers.
      final |  3 |  59 |  5 |  0 |  1 | +0.0% | -50.661 | -27603.7 | -121.9 | 4 | u_tile7/batch_start
  [INFO RSZ-0032] Inserted 1001 hold buffers.

======================================  ==============  ====================
figure                                  ``top-cts-1``   ``top-cts-2``
======================================  ==============  ====================
core mux output slew                    512 ps          65 ps
SRAM clock chains                       8 to 22 BUFx4   one BUFx12, no BUFx4
setup after the tree, flow view         -260.6 ps       -47.0 ps
failing endpoints, flow view            4,106           4
setup at global route, flow view        not run         -50.7 ps, 4 endpoints
setup at global route, ``func.sdc``     not run         -87.0 ps, TNS -17.5 ns
hold buffers, tree and global route     10,256          10,500
global route overflow                   0               0
======================================  ==============  ====================

The flow's view and the functional mode file differ at the pulse merge: in
a session with ``func.sdc`` and the slow corner alone, as sign-off reads it,
every ``u_pulse_merge.out_data`` register misses setup from ``corr_ready``
by up to 87 ps at global route. That input's 355 ps budget counts from the
reference register that ``at_mean_arrival`` picks, a tap register at about
745 ps, while the output registers at the head are clocked about 70 ps
earlier, and the 5% derates take about 70 ps more over some 700 ps of
latency on either side. Three hold buffers on each of these paths take
another 90 ps.

Still open
----------

- The top's register latency is about 680 ps: four wire buffers from the
  mux at the north edge to the tree's root in the middle of the die
  (about 140 ps), five delay buffers with which the tree builder balances
  the clock gates' branches (about 125 ps), and leaves of up to 113 ps. The
  derates on that latency cost about 70 ps on every path that crosses the
  tree, the port paths and the tile inputs among them.
- The snapshot macros' write clocks arrive 50 to 80 ps after their target,
  because the nearest tree nets early enough were far from the macros.
- The tap registers of one pair spread over up to 190 ps (gated slot
  registers against the ungated control), and each tile's clock pin can
  follow only their mean, so ``u_tile7/batch_start`` misses by 50 ps.

Detailed routing
----------------

Detailed routing ran from the global route on 12 threads (``make top-route
NUM_CORES=12``). The first pass took 23 minutes, against 49 on 8 threads for
``top-cts-1``'s database. From the sixth iteration on, about 110 violations
stayed, all on M6 and all against VDD::

  [INFO DRT-0199]   Number of violations = 110.
  Viol/Layer          M6
  Metal Spacing       26
  Short               59
  eolKeepOut          25

Every one lies at x = 52.244 um, and the other shape is a net that ends on
one of the left column tiles' M6 pins (``pair_row_data``, ``readout_data``,
``pair_seed``). The route ended after its 64 iterations (5 h 9 min under the
load of a CI run beside it, 934,710 um of wire) with 116 violations::

  [INFO DRT-0199]   Number of violations = 116.

The fill and the routed database (``5_route.odb``) were written; the final
stage and GDS were not run. This record first put the cause at the ends of
the tiles' own M6 straps. Reading the shapes in the database showed that
x = 52.244 um is the west end of the top's own M6 straps in the spine, 0.1 um
east of the left tiles' edge at 52.14 um; the router's wire to the pin and its
M5 via sit below that strap end. The mirrored column's straps end 0.88 um
from its tiles and show none. The fix is in ``top-route-1.rst``.

Tree-stage trials for the next tree
-----------------------------------

Trials of the tree builder's options on the same placed database, judged
at the tree stage only (SS, placement parasitics, ``func.sdc``, no repair,
no route), with scratch scripts that are not part of the repository:

=============================================  ========  ========  ========  =============
options added to the flow's                     mean      max       buffers   WNS, TNS
=============================================  ========  ========  ========  =============
none (as this run)                              680 ps    815 ps    1,040     -72.7, -13,929
macro clusters of 2 within 20 um                674 ps    820 ps    1,062     -77.8, -418
and sink clusters of 10 within 20 um            670 ps    818 ps    949       -76.5, -716
and ``-num_static_layers 4``                    668 ps    775 ps    948       -29.8, -92
and ``-distance_between_buffers 100``,
``-dont_use_dummy_load``                        657 ps    759 ps    835       -7.3, -35.9
=============================================  ========  ========  ========  =============

The macro clusters keep each tap's four clock gates close together, and the
static layers take the ungated tap registers off the long H-tree leaves.
None of the options brings the mean much below 650 ps, because the tree
builder pads every branch to the slowest: the pair-3 tiles at the south end
(seven wire buffers from the muxes at the north edge, then the tile's own
222.7 ps) and the pulse merge's leaves at the north, which reach the root in
the middle of the die and come back. Estimating the clock wires as M7
instead of M5 read about 60 ps less on the same trees. With the last set of
options the pair-3 tiles come out 38 ps late against their tap, which the
balancing script cannot correct since it only adds delay.
