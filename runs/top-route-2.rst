Top route 2: balancing after the tree, test clocks and chain order
==================================================================

The build area was lost with its machine, so both levels were built again
from their committed sources. The tile came out of ``make tile-views`` on
commit ``8afb75c`` in 31 minutes on 8 threads, with the same sign-off figures
as ``tile-route-1`` (setup +33.4 ps, hold +8.4 ps at FF, 20,516 cells,
3,268.4 um2, 106,242 um of wire), and its whole sign-off run passed again.
The top was built twice on 12 threads (``make top-final``): build (a) on
commit ``5827c1c``, and build (b) from its tree stage, with the two changes
that (a)'s sign-off run called for.

Tile assertion
--------------

The gate-level bench of ``top-route-1`` failed at 2 ns on the shot lane's
twirl assertion, before reset had acted. The check now sits in the tile,
where ``rst_n`` is, and starts at the tile's first reset. It is simulation
only, and the synthesized tile did not change.

After the tree
--------------

``top-route-1`` left four causes in the top's tree stage, and each now has
a step in ``flow/pfp_top/post_cts.tcl`` ahead of the tree's repair:

- Late registers. Tap registers more than 30 ps after their pair's mean and
  port registers more than 30 ps off their domain's mean are hung from a
  tree net of their own branch within 40 um, at most six to a net. Where no
  net serves, the register's leaf buffer is driven from an inner net of the
  branch that arrives within 20 ps of the wanted time. 263 registers and 30
  leaves moved. 29 registers found neither, among them the ``batch_start``
  registers of taps 2 and 3 (776 and 814 ps against 695 and 686 ps).
- Test clocks. In ``shift`` and ``capture`` every top flop takes
  ``clk_scan0``, but the readout and register trees are 456 and 493 ps
  shallower than the core tree. Their muxes' scan inputs now get 18 and 20
  delay buffers; the functional clocks do not pass through them::

    Clock mux core: scan input at 673.3 ps, tree depth 592.0 ps
    Clock mux rd: scan input at 669.4 ps, tree depth 135.4 ps
    Clock mux reg: scan input at 657.9 ps, tree depth 98.7 ps
    Clock mux rd: 18 buffers on its scan input, arrival 1140.8 ps against 1129.9
    Clock mux reg: 20 buffers on its scan input, arrival 1174.4 ps against 1166.6

- Chain order. The top's chains were stitched by place before the tree
  existed, so most steps joined flops on different leaves, and the derates
  on the unshared branches called for hold buffers on nearly every step.
  Each chain keeps its flops and ports and is ordered again leaf by leaf::

    Chain order by leaf: 4756 steps between leaves before, 904 after; removed 95 buffers

- ``test_mode``. Its repair runs with its case analysis lifted::

    [INFO RSZ-0034] Found 16 slew violations.
    [INFO RSZ-0038] Inserted 106 buffers in 16 nets.

A second version of the first step also gave late leaves delay buffers
from earlier nets up to 150 um away. Its tree repair was still at -138.7 ps
of hold on ``u_tap3/tile_batch_start``'s scan input after 1,400 iterations,
so it was stopped and the version above kept.

Build (a)
---------

Global route had no overflow (999,894 um) and added 619 hold buffers, 4,767
in all against 9,684 in ``top-route-1``. Detailed routing ended with no
violation after 36 minutes (942,423 um). The whole sign-off run
(``signoff run signoff/pfp_top.toml -j 8 --record``) took 35 minutes::

  SIGNOFF FAIL pfp_top (not signed off): 24 passed; failed: gatesim, ir, slack, clocks, electrical, levels
  fail setup/func/SS: -0.059375 ns (at least 0), u_tap3/tile_batch_start$_SDFF_PN0_/QN to u_tile7/batch_start; 110 of 17476 endpoints miss
  fail hold/func/FF: -0.036783 ns (at least 0), u_tap2/gen_slot[0].slot_data[63]$_DFF_P_/QN to u_tap2/tile_row_valid$_SDFF_PN0_/SI; 103 of 17412 endpoints miss
  fail hold/shift/SS: -1.1178 ns (at least 0), scan_in[26] to u_tile6/scan_in[2]; 139 of 17473 endpoints miss
  fail removal/shift/SS: -0.19418 ns (at least 0), rst_reg_n to u_reset_sync_reg.u_first/RESETN; 6 of 6 endpoints miss
  fail slew/func/SS: 97 pins over; worst place12536/A 0.3649 ns (at most 0.32), u_tap3/gen_slot[1].slot_data[107]$_DFF_P_/D 0.3634 ns (at most 0.32)
  fail port_skew/func/SS/clk_core: 0.048742 ns (at most 0.04444), u_pulse_merge.out_data[231]$_DFFE_PP_/CLK at 0.6772, mean 0.6285; 33 of 298 port registers over
  fail drop/VDD: 2.5957 % (at most 2), 18.2 mV at clock_balance_1 (32.832, 566.19)
  fail drop/VSS: 2.6506 % (at most 2), 18.6 mV at u_snapshot.u_bank_x.u_macro (7.18, 705.504)

Read against ``top-route-1``:

- ``test_mode`` no longer shows in the slew check, and the register port's
  output hold in ``shift`` (-303 ps) is gone.
- The ``batch_start`` registers of taps 2 and 3 found no tree net, so setup
  at ``u_tile7/batch_start`` stays (-59.4 ps).
- Slew: 97 pins of the row-bit wires from the head to taps 1 to 3 reach
  0.365 ns with extracted parasitics, against 0.32 ns. The repair after
  global route had found only four nets over, with its estimated wires.
- Gate-level bench: the moved assertion still fired at 2 ns on the
  synthesized netlist. The five flops ahead of the tile's ``rst_n`` start
  random and can hold it low for up to five edges before the top's reset
  arrives, so one low edge was not proof of a reset. The check now waits
  for eight low edges in a row, and ``signoff run --only gatesim,bench``
  passed 18 of 18 on the same netlists.
- Levels: the tile's RTL changed during the run (the fix above), so the
  tile's own run no longer matched.
- In ``shift`` the three top trees now arrive within 46 ps of each other
  at SS (core 1,101.7 ps, readout 1,133.3 ps, register 1,147.3 ps mean) and
  within 15 ps at FF, against about 450 ps apart before. Hold across the
  domains still misses by up to 126 ps at SS and 81 ps at FF, at inputs
  that count from the core mean and at chain and data steps from one
  domain into another, since the flow repairs hold in ``func`` alone, where
  these paths cross between asynchronous clocks.
- The shift simulation of the routed top failed on chain 38 (1,040
  errors), the northernmost top chain, which passes between the pulse
  merge's core flops and the snapshot's readout flops. That fits the hold
  misses above; the failing bits were not traced to their step.

Own checks on build (a): hold buffers 4,769 cells, 347.7 of 4,423.9 um2
(7.86%, pass against 8%); SLVT 236 of 31,437 cells (0.75%, pass); shift-load
drop 0.690% VDD and 1.810% VSS (pass, estimate).


Build (b)
---------

Two changes followed from (a), both from the tree stage on (commit
``970cf9a``): the repair after global route keeps a 20% slew margin
(``SLEW_MARGIN=20`` on that stage alone), and late leaves are searched for
an earlier net within 150 um instead of 80 um. Global route had no overflow
(1,000,364 um), repaired 37 nets for slew and added 921 hold buffers after
the tree's 4,256. Detailed routing ended with no violation after 37
minutes (942,863 um). The whole sign-off run took about 40 minutes::

  fail setup/func/SS: -0.05143 ns (at least 0), u_tap3/tile_batch_start$_SDFF_PN0_/QN to u_tile7/batch_start; 185 of 17476 endpoints miss, by 2.812 ns in all
  fail hold/func/FF: -0.045739 ns (at least 0), u_tap2/gen_slot[0].slot_data[63]$_DFF_P_/QN to u_tap2/tile_row_valid$_SDFF_PN0_/SI; 107 of 17412 endpoints miss, by 0.8559 ns in all
  fail hold/shift/SS: -1.0623 ns (at least 0), scan_in[26] to u_tile6/scan_in[2]; 139 of 17473 endpoints miss, by 31.29 ns in all
  fail removal/shift/SS: -0.18821 ns (at least 0), rst_core_n to u_reset_sync_core.u_second/SETN; 6 of 6 endpoints miss, by 1.084 ns in all
  fail slew/func/SS: 78 pins over; worst place13763/A 0.3656 ns (at most 0.32), place13514/A 0.3628 ns (at most 0.32)
  fail slew/func/TT: 137.29 ps (at most 60), u_tap3/tile_rst_n$_DFF_P_/CLK; 3 of 5849 pins over
  fail drop/VDD: 2.5726 % (at most 2), 18 mV at clock_balance_1 (32.832, 566.19)
  fail drop/VSS: 2.651 % (at most 2), 18.6 mV at u_snapshot.u_bank_x.u_macro (7.18, 705.504)
  PASS  gatesim      18 of 18 items passed, 683 s

The slew margin did not reach its aim: 78 pins are still over, at the same
0.366 ns, so the estimate after global route reads these wires more than
20% low, and the cause lies in the wires themselves, not in the margin. The
port registers now lie within the skew limit, and three clock pins at
``u_tap3`` exceed the clock slew limit in place of the pulse merge's. The
wider search moved six more leaves but not the ``batch_start`` registers'.
The hold buffers rose to 5,181 cells, 8.47% of the cell area, against 8%.
The tree stage's scripts are the committed ones of build (b), so sign-off
and the figures below read (b).

===============================================  ==================  ==================  ==================
figure                                           ``top-route-1``     build (a)           build (b)
===============================================  ==================  ==================  ==================
hold buffers after the tree / at global route    9,499 / 185         4,148 / 619         4,256 / 921
setup at global route, flow view                 -40.3 ps            -37.1 ps            -40.6 ps
global-route overflow                            0                   0                   0
detailed-route violations, wire length           0, 932,734 um       0, 942,423 um       0, 942,863 um
setup, func, SS (sign-off)                       -55.4 ps (78)       -59.4 ps (110)      -51.4 ps (185)
hold, func, FF (sign-off)                        -37.5 ps (229)      -36.8 ps (103)      -45.7 ps (107)
hold, shift, SS, at tile scan_in / elsewhere     -1,125 / not read   -1,118 / -126 ps    -1,062 / -115 ps
output hold, shift, register port                -303 ps             met                 met
removal, shift, SS                               -215 ps             -194 ps             -188 ps
data slew over 0.32 ns at SS                     173 pins            97 pins             78 pins
port-register skew at SS (limit 44.4 ps)         49.1 ps             48.7 ps             met
clock-pin slew at TT (limit 60 ps)               211 ps              215 ps              137 ps
drop VDD / VSS                                   2.56% / 2.65%       2.60% / 2.65%       2.57% / 2.65%
gate-level bench                                 fail                fail                pass
hold-buffer area (own check)                     15.56%              7.86%               8.47%
SLVT share (own check)                           0.57%               0.75%               0.74%
===============================================  ==================  ==================  ==================

Flat timing and the shift simulation
------------------------------------

``make flat-timing`` on the sign-off netlists and SPEF of build (b) fails in
every mode::

  FLAT func SS: setup overall    -123.67 ps  u_tap3/tile_row_group[3]$_SDFF_PN0_/QN -> u_tile7/lane[5].shot_lane.tail_base[3]$_DFF_P_/D
  FLAT func FF: hold  overall     -45.74 ps  u_tap2/gen_slot[0].slot_data[63]$_DFF_P_/QN -> u_tap2/tile_row_valid$_SDFF_PN0_/SI
  FLAT func SS: FAIL 39 unconstrained endpoints
  FLAT shift SS: hold  overall    -245.82 ps  rst_core_n -> u_reset_sync_core.u_second/SETN
  FLAT shift FF: hold  crossing    -33.62 ps  scan_in[31] -> u_tile7/rdo_data[97]$_SDFF_PP0_/SI

Against ``top-route-1``, where the worst hold in ``shift`` was -497 ps from
register-port flops into core flops, the worst is now -245.8 ps at the reset
synchronizers; the other steps between the top's domains were not listed
one by one. Setup across the tile boundary in ``func`` is 8.6 ps worse
(-123.7 against -115.1 ps).

The shift simulation of build (b) (``make shift-top``'s script on the
routed databases, with the chain description written from build (b))
failed with 1,554 errors, the first of them at ``scan_out[35]`` and
``scan_out[38]``::

  SHIFT FAIL: 1554 errors, 35400 bits checked at scan_out, 340590 of 340590 flop states checked

Still open
----------

- A tap's late control registers: the step after the tree needs a way to
  reach an earlier net for a leaf that has none near it.
- Hold in the test modes: the flow repairs hold with ``func`` alone. The
  paths across the top's domains, the inputs counted from the core mean and
  the reset synchronizers need a hold repair that also reads the ``shift``
  constraints.
- The tiles' scan inputs still count from an ideal clock in ``shift``; a top
  register on each pair's scan clock at the head of each tile chain would
  give them a reference.
- Slew on the row-bit wires to the taps, which the estimate after global
  route reads more than 20% low, and the hold-buffer share, which rose with
  the slew margin.
