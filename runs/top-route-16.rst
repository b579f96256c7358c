Top route 16: new RTL, test control trees and fitted RC, stopped at detailed route
==================================================================================

``make -j2 signoff`` at commit ``777f883`` from a fresh build folder. The
tile's stages were current by their content stamps, so the tile was not
rebuilt, and the top was built again from synthesis with the two-register
correction output stage, the core reset synchronizer on ``clk_rd``, the
test control trees, the tester timing of the test modes and the global
route repair on the fitted layer capacitances (``runs/top-rc-1.rst``).

Tile
----

The tile's whole sign-off run passed with the die area goal of the new
lock::

  SIGNOFF PASS pfp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

The scan enable and ``test_mode`` trees were built after global
placement::

  scan_en tree: 5881 loads, 252 buffers, 20 roots, trunk from 1.1 to 721.1 um
  test_mode tree: 18 loads, 21 buffers, 1 roots, trunk from 1.1 to 721.1 um

Global route had no overflow (22.12% of the resources, 1,003,347 um of
wire). The repair on the fitted capacitances with a 35% slew margin found
685 slew violations and inserted 797 buffers in 681 nets, against 39
buffers in 31 nets with the platform's values and a 20% margin in
``top-route-15``. Its setup
repair then stopped at the tile boundary of the two southern pairs::

  [INFO RSZ-0094] Found 180 endpoints with setup violations.
      final |  22 |  165 |  33 |  0 |  1 | +0.0% | -191.534 | -83702.3 | -1489.6 | 23 | u_tile7/batch_start
  [WARNING RSZ-0062] Unable to repair all setup violations.

Every failing endpoint is a tile input fed by a control register of tap 2
or tap 3 (``batch_start``, ``readout_lane``, ``row_group``, ``rst_n``,
``row_valid``, ``boundary``). Their clocks arrive late. In the tree stage
these registers came out 90 to 165 ps after their pair's mean at SS, and
72 registers were given a clock buffer of their own, driven from a tree
net up to 190 um away (none in ``top-route-15``, where 26 registers
found a nearer leaf). At global route the launch of
``u_tap3/tile_batch_start`` reads::

   62.0  869.5 ^ wire19234/Y (BUFx16f_ASAP7_75t_SL)
  185.5 1055.0 ^ clock_balance_99/Y (BUFx4_ASAP7_75t_L)

Cause
-----

On the tree as built, the clock of ``u_tap3/tile_batch_start`` passes one
more level of the register tree (``clkbuf_4_1__f_clk_top_regs``) and two
long-wire buffers, and reaches the register at 1,776.9 ps against
1,617.4 ps in the tree of ``top-route-15``. The free register tree had
grown by the new correction output stage: its two 256-bit registers were
enable flops on the free branch, 512 sinks where the old output register
had 256, and the tree builder gave the branch another level. The wire to
the southern taps then took the long-wire buffers.

Fix
---

Both output registers are now behind clock gates like the FIFO entries
(commit ``d10c404``), so their 512 flops leave the free branch and it holds
256 fewer sinks than in ``top-route-15``. The run was stopped during
detailed route and the top rebuilt from synthesis as ``top-route-17``.

==============================  =============  =============
figure                          top-route-15   top-route-16
==============================  =============  =============
own clock buffers, tree stage   0              72
slew repair at global route     31 nets        681 nets
setup at global route (SS)      +0.1 ps        -191.5 ps
global route overflow           0              0
==============================  =============  =============

Not run: detailed route, the ECO, sign-off of the top and the own checks.
