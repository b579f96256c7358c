Top route 13: ECO slew at 30% for nets of few loads, a clock buffer for a far register
=====================================================================================

Commit ``24f63f4`` changes the ECO on ``top-route-10``'s routed database
(the same as in ``top-route-11``):

- A net of three loads or fewer is taken within 30% of the slew limit
  (224 ps), other nets within 20% (256 ps), so that the spine nets to the
  taps get their halfway buffer and the scan enable nets do not.
- A register clock pin over 65 ps at SS (about sign-off's 60 ps at TT)
  gets a clock buffer of its own beside it.

The ECO's log::

  Before the ECO: setup -32.2 ps (TNS -237.9 ps), hold -17.2 ps (TNS -1382.8 ps), 54 slew and 0 capacitance violations
  ECO: 805 nets over the slew limit, 805 buffers halfway
  ECO: 7 clock gates delayed with 14 buffers
  ECO: 1 register clock pins over 65 ps at SS take a buffer of their own
  [INFO RSZ-0032] Inserted 136 hold buffers.
  ECO: 956 cells added, 61 sized

Its first routing was stopped by the kernel's memory killer at 60% of the
first pass (the router's 24 GB beside two sign-off runs) and ran again
alone; it ended with 0 violations. The threshold stage::

  Before: setup -20.9 ps (TNS -465.7 ps), hold -16.9 ps (TNS -75.4 ps), 0 slew violations
  Round 1, 335 cells swapped: setup 2.6 ps (TNS 0.0 ps), hold -16.9 ps (TNS -75.4 ps), 0 slew violations
  Hold round 1, 404 cells to RVT: setup 2.6 ps (TNS 0.0 ps), hold -13.6 ps (TNS -19.7 ps), 0 slew violations
  Clock leaves, round 1, 4 swapped: setup 2.6 ps (TNS 0.0 ps), hold -4.3 ps (TNS -8.8 ps), 0 slew violations
  Clock pin slew, 0 leaves over 65 ps, 0 to SLVT: setup 2.6 ps (TNS 0.0 ps), hold -4.3 ps (TNS -8.8 ps), 0 slew violations
  ECO: 750 cells changed flavor

Sign-off
--------

The whole run, with ``--record``, ends ``SIGNOFF FAIL`` with 29 checks
passed and slack failed (setup +2.6 ps, hold -4.3 ps, power 92.1 mW, drop
1.73% VDD and 1.85% VSS as an estimate)::

  PASS  electrical   19 of 19 items passed, 146 s
  FAIL  slack        66 of 69 items passed, 152 s
        fail hold/func/FF: -0.004285 ns (at least 0), u_tap3/gen_slot[3].slot_data[88]$_DFF_P_/QN to u_tap3/tile_row_valid$_SDFF_PN0_/SI; 3 of 17458 endpoints miss, by 0.008814 ns in all
        fail hold/shift/FF: -0.004285 ns (at least 0), u_tap3/gen_slot[3].slot_data[88]$_DFF_P_/QN to u_tap3/tile_row_valid$_SDFF_PN0_/SI; 4 of 17505 endpoints miss, by 0.008899 ns in all
        fail hold/capture/FF: -0.004285 ns (at least 0), ...
  PASS  clocks       39 of 39 items passed, 250 s
  PASS  drc          3 of 3 items passed, 986 s
  SIGNOFF FAIL pfp_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record

Electrical and clocks now pass: no pin is over the slew limit, and the
clock pin of ``u_tap3/tile_row_valid`` is driven by its own buffer
(``eco_clock_14``). That buffer delays the register's clock by 37 ps at
FF, and the scan step into its SI from ``u_tap3/gen_slot[3].slot_data[88]``
is a bare wire from QN, so hold misses by 4.3 ps there. The ECO's hold
repair, which saw the new buffer with estimated wires and a 2 ps margin,
left it; in the threshold stage no data cell lies on the path, an RVT
launch register would cost the row path into tile 6 its setup, and the
capture register's flop has the smallest SI hold time in LVT already (2.1
ps at FF against 3.8 ps in RVT and 4.8 ps in SLVT for a small slew).

Own checks::

  PASS slvt_share pfp_top: 579 of 31935 cells SLVT, 1.81% against 28%, area 81.9 of 4545.5 um2 (1.80%), 6_final.odb
  PASS hold_buffer_area pfp_top: 3893 hold cells, 285.5 of 4545.5 um2 (6.28%) against 8%, 3852 named hold, 2747 new since placement and needed by hold at FF, 2706 both, 6_final.odb

The chain description of this top equals ``top-route-10``'s, since the
ECO adds no flop. The shift simulation of this routed top passes::

  SHIFT PASS: 39 chains, 35446 bits checked at scan_out, 34091 flops checked after each of 10 shifts

=====================  ================  ================
figure                 ``top-route-12``  this run
=====================  ================  ================
slew buffers (ECO)     333               805
setup, sign-off        +5.1 ps           +2.6 ps
hold, sign-off         +2.6 ps           -4.3 ps (4 endpoints)
slew pins over 0.32    3                 0
clock pins over 60 ps  1 (60.18 ps)      0
hold cells             6.30%             6.28%
SLVT cells             1.53%             1.81%
cell area              4,497.2 um2       4,545.5 um2
=====================  ================  ================

Not done or still open
----------------------

- The hold miss above. Moving the far register to a nearer leaf of its
  domain, or repairing hold on the register's own paths once its clock
  buffer is in, would avoid it; neither is written yet.
- Flat timing and the shift-load drop were not run on this top.
