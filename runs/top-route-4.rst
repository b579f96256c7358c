Top route 4: second ECO version signed off, where the hold cells go
===================================================================

This run signs off the ECO stage of commit ``c5beea5`` on the routed top of
``top-route-3`` (the same synthesis, tree and route). The ECO keeps the
port buffers when it moves a chain end off a synchronizer, buffers every
net within 15% of the slew limit and repairs hold with a 10 ps margin.

ECO
---

::

  Before the ECO: setup -51.7 ps (TNS -1612.0 ps), hold -40.1 ps (TNS -1710.8 ps), 110 slew and 0 capacitance violations
  Chain 37 ended on u_reg_port.u_ack_sync.first$_DFF_P_, which now comes before u_reg_port.read_data\[2\]$_DFFE_PP_
  ECO: 322 nets over the slew limit, 322 buffers halfway
  [INFO RSZ-0032] Inserted 1710 hold buffers.
  ECO: 2035 cells added, 150 sized

The flow's routing stage ended with no violation.

Sign-off
--------

The whole run (``signoff run signoff/pfp_top.toml -j 8 --record``)::

  SIGNOFF FAIL pfp_top (not signed off): 26 passed; failed: ir, slack, clocks, electrical
  fail setup/func/SS: -0.036748 ns (at least 0), u_tap3/gen_slot[2].slot_data[29]$_DFF_P_/QN to u_tile7/row_data[118]; 111 of 17508 endpoints miss, by 1.243 ns in all
  fail slew/func/SS: 14 pins over; worst place14077/A 0.3496 ns (at most 0.32), u_tap1/gen_slot[3].slot_data[90]$_DFF_P_/D 0.3452 ns (at most 0.32)
  fail slew/func/TT: 91.55 ps (at most 60), u_tap0/tile_seed[14]$_DFFE_PP_/CLK; 1 of 5881 pins over
  fail drop/VDD: 2.517 % (at most 2), 17.6 mV at u_snapshot.u_bank_x.u_macro (7.18, 705.504)
  fail drop/VSS: 2.6437 % (at most 2), 18.5 mV at u_snapshot.u_bank_x.u_macro (7.18, 705.504)
  PASS  crossings    11 of 11 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed

Hold now passes in every mode at every corner (+0.34 ps worst), the
chain-37 wiring is gone, and 14 slew pins are left (47 before). Setup got
worse: 94 of the 111 misses are the row inputs of tiles 6 and 7 from
``u_tap3``, 15 are ``corr_ready`` into ``u_pulse_merge.out_data`` (up to
-14 ps) and 2 are tile 6's readout into the gather register. The shift simulation of this database passed (``SHIFT
PASS: 39 chains, 35446 bits``). SLVT share 0.97% (pass); hold-buffer area
9,675 cells, 708.5 of 4,878.4 um2 (14.52%, fail against 8%).

Where the hold cells go
-----------------------

Each hold buffer was followed forward to the register or macro pin that it
delays. Of 9,659 buffers named by the resizer, 3,055 delay the output
queue's data inputs in ``u_pulse_merge``, 2,837 the taps' data inputs, 868
the tableau banks' write data, 678 scan inputs in the output queue, 661
the register port's core-side registers and 501 the snapshot's registers.
The clock arrivals of the core domain's registers, read group by group at
SS with the extracted parasitics, show why::

  group                          registers  SS mean (ps)  FF mean (ps)
  u_pulse_merge.gather_even/odd        256         598         389
  u_head.gen_slot                      512         623         391
  u_pulse_merge.gen_entry             1792         646         404
  u_tap0..3/gen_slot                  2048    695 to 726  446 to 459
  core mean (reference register)                   677

The tree builder balances the net behind each clock gate on its own, and
the head's slot gates, the gather gate and the queue's entry gates sit near
the root, so their registers are 50 to 100 ps ahead of the rest. A head to
tap path then needs about 120 ps of hold delay at FF (16 buffers on
``u_head.gen_slot[0].slot_data[80]`` to ``u_tap0``, which ends with 117.6 ps
of hold slack because the same buffers also serve the later taps), and a
gather to entry path about as much. The tree stage's repair placed most of
them (6,877 after the tree, 7,949 after global route, 9,659 after the
ECO). The register port's and the snapshot's cells are test-mode holds
between the domains' trees: the readout and register muxes' scan inputs are
balanced at SS, and at FF the register tree arrives about 150 ps ahead of
the core tree on ``clk_scan0`` (9 buffers on ``held_wdata[21]`` to
``core_wdata[21]``, 35.5 ps of hold slack left in capture).

Setup into tiles 6 and 7 comes from the tile clock pins: the tree stage
aimed them at the tap mean less the tile's insertion delay, and at
sign-off they arrived about 35 ps earlier than that estimate. The launch
and capture clocks share only the ``clk_core`` port buffer, so the 5%
derates count on the whole of both trees. Hold at the tiles' row inputs
has 128 ps to spare at FF.

The one clock pin over 60 ps, ``u_tap0/tile_seed[14]``, hangs from a trunk
net 130 um long, 46 um from its driver, which the tree stage's test (more
than 50 um from the driver) missed.

Changes that follow
-------------------

Commit after this run, tree stage (``flow/pfp_top/post_cts.tcl``):

- Every clock gate whose registers arrive on average more than 25 ps ahead
  of their domain's mean gets delay buffers ahead of its clock pin, after
  the SRAM, tile and register moves.
- The tile clock pins aim 35 ps after the tap mean less the insertion
  delay.
- A register on a trunk net that spans more than 80 um gets a buffer of its
  own.

Before and after
----------------

==============================================  ========================  ==========================
figure                                          ``top-route-3``           ``top-route-4``
==============================================  ========================  ==========================
setup, func, SS                                 -20.9 ps (36)             -36.7 ps (111)
hold, every mode, FF                            -0.45 ps (1)              +0.34 ps
data slew over 0.32 ns at SS                    47 pins                   14 pins
clock-pin slew at TT (limit 60 ps)              85.8 ps (1 pin)           91.6 ps (1 pin)
drop VDD / VSS                                  2.52% / 2.64%             2.52% / 2.64%
shift simulation, routed top                    pass                      pass
hold-buffer area (own check)                    13.61%                    14.52%
SLVT share (own check)                          1.11%                     0.97%
==============================================  ========================  ==========================

Flat timing and the shift-load drop were not run on this database.
