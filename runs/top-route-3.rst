Top route 3: chain head flops, test clocks in the hold repair, routed ECO
========================================================================

The sign-off run of ``top-route-2`` (build b) left four groups of misses at
the top. This run answers three of them in one build of the top from its
synthesis on 12 threads (commit ``b99b635`` for the RTL, the constraints and
the tree stage, the ECO stage after it). The tile did not change.

Causes and changes
------------------

- Hold at the tiles' scan inputs in ``shift`` (-1.062 ns at SS). The scan
  clocks of pairs 1 to 3 reached no top register, so the port budgets of
  their chains counted from the clock pins, while the tiles captured a full
  tree and their own insertion delay later. Each tile chain now starts in a
  head flop on its pair's clock (``rtl/pfp_top.v``, 32 flops). The swap to
  scan flops leaves them plain, and the chain description counts them.
- Hold between the top's domains in ``shift`` (-115 ps) and removal at the
  reset synchronizers (-188 ps). The flow repaired hold with ``func``
  alone, where these paths join asynchronous clocks and carry no hold
  check. After the tree the flow now adds the scan clocks beside the
  functional ones, with ``test_mode`` free and the shift port budgets
  added (``constraints/pfp_top/scan_ports.sdc``, which ``shift.sdc`` and
  ``capture.sdc`` now source too), so one repair covers both modes. The
  functional bounds at the reset and chain ports are lifted in the flow's
  session, since they would also cover the test clocks' paths. An attempt
  with a second timing mode beside the functional one (``set_mode``,
  ``define_scene``) was dropped: the timer renamed the functional mode on
  the first ``set_mode``, lost its scenes and crashed in the parasitics
  estimate.
- The top chains keep each domain's leaves together, so a chain passes from
  one domain's tree into another's at most twice.
- Late tap registers. A register that is still late after the existing
  search, or whose leaf has moved already, gets a buffer of its own driven
  from an inner net of its branch within 200 um. A register more than 50 um
  from its leaf's driver gets a buffer beside it (``u_tap3/tile_rst_n`` sat
  115 um from the rest of its leaf, with 137 ps of clock slew at TT).
- Slew on the row-bit wires (0.366 ns against 0.32) and the last setup and
  hold misses. The estimate after global route reads these wires low, so a
  new ECO stage (``flow/pfp_top/eco.tcl``, ``make top-eco``) repairs them on
  the routed database with its own extraction, which gave exactly sign-off's
  figures on build (b) of ``top-route-2`` (setup -51.4 ps, hold -45.7 ps,
  78 slew pins). The router read the kept wires of unchanged nets as
  obstacles beside new routes for every net (508,073 violations at 20% of
  its first pass on build b, stopped), so the stage removes every signal
  wire and routes all nets again along their global routes.

Tree stage and global route
---------------------------

::

  Chain heads: 32 plain flops
  Hung 40 port and tap registers from other tree nets, 1 leaves from earlier nets, and gave 1 registers a buffer of their own.
  Gave 6 registers far from their leaf driver a buffer beside them.
  Clock mux rd: 18 buffers on its scan input, arrival 1140.4 ps against 1131.1
  Clock mux reg: 18 buffers on its scan input, arrival 1125.7 ps against 1132.3
  Chain order by leaf: 4809 steps between leaves before, 991 after, 4 of them between domains; removed 90 buffers

The tree's repair added 343 hold buffers with the test clocks in the
session (4,256 in build b of ``top-route-2``, with ``func`` alone and the
chains ordered by leaf only), and global route added 1,073, with no
overflow (1,025,142 um). Read with the sign-off constraints one mode a
session and global-route parasitics (``func`` and ``shift``, both corners),
the top then had one miss group left::

  func   setup SS  -11.5 ps, 6 endpoints   hold FF  met
  shift  setup SS  met                     hold SS and FF  met

Detailed routing ended with no violation after 46 minutes (963,968 um).

Routed, before the ECO
----------------------

The ECO stage's own extraction of the routed top, with the flow's
constraints (``func`` and the test clocks together)::

  Before the ECO: setup -51.7 ps (TNS -1612.0 ps), hold -40.1 ps (TNS -1710.8 ps), 110 slew and 0 capacitance violations

The worst setup endpoint was the clock gate of ``u_tap3``'s slot 2, the
rest the row inputs of tiles 6 and 7. Global route had read the same
paths 40 ps better and the slews as met.

First ECO
---------

The first version routed in its own session. It repaired 148 nets for
slew, 270 setup endpoints and 615 hold endpoints (951 hold buffers), and
its router ended with no violation; its extraction then read setup
-36.8 ps, hold -10.9 ps and 68 slew pins. Its whole sign-off run on commit
``9fedf87`` showed why the repairs had not held::

  FAIL  routing      5 of 20 items passed
        fail rules/Min_Area/M2: 20495 in .../routing/violations.txt
        fail rules/Corner_Spacing/M3: 1814 in .../routing/violations.txt
  FAIL  lvs          6 of 7 items passed
        fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS
  FAIL  crossings    10 of 11 items passed
        fail synchroniser/u_reg_port.req_level: ... stage 1 of 2 (u_reg_port.u_ack_sync.first) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[37]
  fail setup/func/SS: -0.028788 ns (at least 0), corr_ready to u_pulse_merge.out_data[46]$_DFFE_PP_/D; 44 of 17508 endpoints miss
  fail hold/shift/FF: -0.010899 ns (at least 0), u_csr.seed[12]$_SDFFE_PN0P_/QN to u_head.head_seed[12]$_DFFE_PP_/D; 3 of 17505 endpoints miss
  fail slew/func/SS: 68 pins over; worst place14550/A 0.3654 ns (at most 0.32)

The router's checker on a 20 x 40 um box at the head found 32,989 markers
in the ECO's routed database (10,000 shorts and more, many where signal
wires cross the M2 rails) against 32 in the flow's routed database, so the
wires that the in-session router left were not the ones it had checked.
The 68 slew pins were on nets that the ECO's own slew repair had split:
the resizer has no parasitics for a net that it makes, and it put a BUFx2
11 um from the driver of a 145 um net, leaving the rest of the wire on
it. The setup miss came from a hold buffer that the hold repair had put on
``corr_ready``'s path, since it was allowed to cost setup. The chain order
by domain had left top chain 37 ending on a synchronizer's first stage.
The test modes' holds, in contrast, passed but for 11 ps at three
endpoints, against -1.06 ns in ``top-route-2``.

Second ECO
----------

Four changes followed: the ECO writes its repaired database as the
variant's global route and the flow's routing stage routes it; a chain
that ends on a synchronizer's first stage swaps it with the flop ahead of
it (chain 37); each net over the slew limit gets a BUFx4 halfway to its
farthest load (59 nets); hold repair may not cost setup::

  Chain 37 ended on u_reg_port.u_ack_sync.first$_DFF_P_, which now comes before u_reg_port.read_data\[2\]$_DFFE_PP_
  ECO: 59 nets over the slew limit, 59 buffers halfway
  [INFO RSZ-0032] Inserted 949 hold buffers.
  ECO: 1011 cells added, 194 sized

The flow's routing stage ended with no violation (0 after its 9th
iteration). The router's checker on the same 20 x 40 um box found 24
markers, against 32 in the routed database before the ECO, so the
in-session routing was the cause of the first ECO's shorts.

Sign-off
--------

The whole run (``signoff run signoff/pfp_top.toml -j 8 --record``) on the
output of the flow of commit ``47d88f1``::

  SIGNOFF FAIL pfp_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical, levels
  fail setup/func/SS: -0.020867 ns (at least 0), u_tap3/gen_slot[2].slot_data[78]$_DFF_P_/QN to u_tile7/row_data[314]; 36 of 17508 endpoints miss, by 0.2268 ns in all
  fail hold/func/FF: -0.000449 ns (at least 0), u_head.gen_slot[3].slot_data[17]$_DFF_P_/QN to u_tap0/gen_slot[3].slot_data[17]$_DFF_P_/D; 1 of 17457 endpoints miss
  fail hold/shift/FF: -0.000449 ns (at least 0), the same path
  fail slew/func/SS: 47 pins over; worst u_reg_port.read_data[2]$_DFFE_PP_/SI 2.547 ns (at most 0.32), hold26935/A 1.153 ns (at most 0.32)
  fail capacitance/func/SS: 1 pins over; worst u_reg_port.read_data[2]$_DFFE_PP_/QN 50.7 fF (at most 46.08)
  fail slew/func/TT: 85.804 ps (at most 60), u_tap0/tile_seed[14]$_DFFE_PP_/CLK; 1 of 5881 pins over
  fail drop/VDD: 2.5166 % (at most 2), 17.6 mV at u_snapshot.u_bank_x.u_macro (7.18, 705.504)
  fail drop/VSS: 2.64 % (at most 2), 18.5 mV at u_snapshot.u_bank_x.u_macro (7.18, 705.504)
  fail pfp_tile: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  crossings    11 of 11 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      18 of 18 items passed

Shift and capture now meet setup and hold at SS, and hold at FF but for
the one functional path above. Port-register skew in shift is 176 ps at
``clk_scan0`` against 500, and the pairs' head flops lie within 1 ps of
their means. Of the 47 slew pins, five are on top chain 37: the ECO moved
its end off the synchronizer by giving the stage ahead the port buffer's
net, so the stage's output runs to the south edge and back. The other 42
are row-bit wires to the taps at up to 0.36 ns, which routing again moved
over the limit; the 59 nets that the ECO buffered are not among them.
Commit ``c5beea5`` changes the ECO for both (the port buffers stay and
follow the flop ahead; nets within 15% of the limit are taken) and raises
its hold margin to 10 ps. It has not been run yet. The levels check fails
because the tile was routed again after its last whole run (same netlist,
LEF and Liberty views, new GDS).

Own checks
----------

- Shift simulation of the routed top (``tests/shift/run.sh top`` with the
  chain description written from this database): ``SHIFT PASS: 39 chains,
  35446 bits checked at scan_out, 34091 flops checked after each of 10
  shifts``.
- Hold-buffer area: 8,914 hold cells, 653.0 of 4,797.0 um2 (13.61%, fail
  against 8%). The tree's repair, which now reads the test clocks too, left
  6,877 (4,256 in build b of ``top-route-2``), global route 7,949 and the
  ECO 8,898. Which paths took the added cells has not been read.
- SLVT share: 397 of 35,820 cells (1.11%, pass).
- Shift-load drop: 0.687% VDD, 1.807% VSS (pass against 2.0%, estimate).
- Flat timing (``make flat-timing``) fails::

    FLAT func SS: setup overall     -87.01 ps  u_tap3/gen_slot[0].slot_data[77]$_DFF_P_/QN -> u_tile7/lane[5].shot_lane.next[20].value[0]$_DFF_P_/D
    FLAT func FF: hold  overall      -0.45 ps  u_head.gen_slot[3].slot_data[17]$_DFF_P_/QN -> u_tap0/gen_slot[3].slot_data[17]$_DFF_P_/D
    FLAT func SS: FAIL 39 unconstrained endpoints
    FLAT shift SS: hold  overall     -29.89 ps  reg_wdata[2] -> u_reg_port.held_wdata[2]$_DFFE_PP_/D
    FLAT shift FF: hold  overall     -45.44 ps  cmd_valid -> u_sequencer.command_action[2]$_DFFE_PP_/D

  Hold across the tile boundary passes in every session (5.0 ps at FF in
  shift). The input holds in ``shift`` fail here and pass in sign-off's own
  run; the difference has not been traced.

Before and after
----------------

==============================================  ========================  ==========================
figure                                          ``top-route-2`` build b   ``top-route-3``
==============================================  ========================  ==========================
setup, func, SS                                 -51.4 ps (185)            -20.9 ps (36)
hold, func, FF                                  -45.7 ps (107)            -0.45 ps (1)
hold, shift, SS, at tile scan_in / elsewhere    -1,062 / -115 ps          met / met
removal, shift, SS                              -188 ps                   met
data slew over 0.32 ns at SS                    78 pins                   47 pins (5 on chain 37)
clock-pin slew at TT (limit 60 ps)              137 ps (3 pins)           85.8 ps (1 pin)
drop VDD / VSS                                  2.57% / 2.65%             2.52% / 2.64%
crossings, routing, LVS                         pass                      pass
shift simulation, routed top                    fail, 1,554 errors        pass
hold-buffer area (own check)                    8.47%                     13.61%
SLVT share (own check)                          0.74%                     1.11%
flat timing, func setup at SS                   -123.7 ps                 -87.0 ps
==============================================  ========================  ==========================

Still open
----------

- Run the ECO of commit ``c5beea5`` and sign off its result. The tile's
  whole run on its current GDS has since passed (``SIGNOFF PASS`` on commit
  ``7a04997``), and ``signoff run --only levels`` of the top then passed.
- Setup into tile 7's row inputs from ``u_tap3`` (-20.9 ps), and the hold
  cells that the test clocks' repair added.
- The static drop at the north corners, the top's cell count and the three
  top mutant survivors, as before.
