Top route 20: the rebuild with the register reset rule
======================================================

The RTL change of ``22a9c4f`` (a core reset keeps SEED, ``ROW_INCOMPLETE``
and the tableau staging, and the register reset clears them) moves logic
of the top only, so the top had to be laid out again. This machine had
none of the earlier build folders, so the run started from an empty one,
on a clean clone, with the thread counts that the Makefile pins (8 for the
tile, 12 for the top).

- The tile's stages ran at ``525c2e4`` (``make signoff-tile``). No commit
  since then changes a tile stage's inputs.
- The top's stages ran from synthesis at ``5dd91ef`` (``make top-final``),
  which holds the RTL of ``22a9c4f``. Later commits change the bench, the
  mutant proofs and documents only.

Tile
----

The tile's layout repeats the release build's to the last digit (setup
+33.4 ps at SS, hold +8.4 ps at FF in every mode, 58.2% routed utilization,
106,242 um of wire, 0 DRC, 2.09 mW, 0.231% drop). Its first sign-off run
failed ``bench``, because the tile is judged by the top's bench, whose
``resets`` run still expected SEED cleared by a core reset. Run again at
``e0e89a8``, with the bench brought to the rule::

  SIGNOFF PASS pfp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Synthesis to GDS took 35 minutes on 8 threads, against about 70 in
earlier sessions on another machine of the same kind.

Top to global route
-------------------

Placement, the tree stage (15 minutes) and the repair after global route
gave, against the release build ``top-route-19`` (its figures in
brackets)::

  tree stage hold repair: -46.613 ps at u_snapshot.read_addr[4] (-80.4 ps at u_sequencer.lookahead_opcode[2])
  global route: 0 overflow, 22.33% usage, 1,011,001 um (21.96%, 994,826 um)
  repair_design: Found 666 slew violations. Inserted 816 buffers in 653 nets. (629, 739 in 628)
  repair_timing: final | 31 | 336 | 45 | ... | -54.006 | -84060.7 | -139.2 | 5 | u_tile0/batch_start (-16.743, u_tile7/row_data[314])
  hold:          final | 0 | 634 | 0 | +0.1% | 1.356 | 0.000 | u_sequencer.lookahead_layer[0] (-20.022)

The register reset's synchronizer on ``clk_core`` now also drives SEED,
``ROW_INCOMPLETE`` and the staging, and the placement moved with it. The
worst setup path is now tap 0's batch start into tile 0. Read with the
platform's wire values on the global route, it misses by 34.5 ps::

  780.8  u_tap0/tile_batch_start$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
  849.2  v .../QN, then rebuffer20865 (BUFx10), u_tap0/rebuffer24415 (BUFx6f), u_tap0/_0645_ (INVx8)
  992.1  ^ u_tile0/batch_start (pfp_tile)
  clock at u_tile0/clk 516.2 ps, library setup time -423.8 ps, slack -34.5 ps

The tile's view gives ``batch_start`` 423.8 ps of setup, since it loads
the seed into every lane's generators, and the tree stage clocks tap 0's
registers 265 ps after the tile's clock pin. In the release build the
worst path after global route was another one, at -16.7 ps, so this one
missed by less there.

Routed top and the ECO's repair
-------------------------------

Detailed route ended with 0 violations and 952,762 um of wire after 47
minutes on 12 threads (25.7 GB), against 1 h 46 min and 938,577 um for
the release build. Extracted by the ECO (the release build's figures in
brackets)::

  Before the ECO: setup -45.1 ps (TNS -507.3 ps), hold -36.2 ps (TNS -686.9 ps), 14 slew and 0 capacitance violations
                  [setup -47.1 ps (TNS -3267.0 ps), hold -42.9 ps (TNS -390.4 ps), 0 and 0]

The ECO then did::

  ECO: 306 nets over the slew limit, 311 buffers, 2 nets split into groups
  ECO: 9 clock gates delayed with 16 buffers
  ECO: 1 late port register groups by branch take 5 clock buffers, 1 early ones are delayed (0 pins not found)
  ECO: 4 registers behind input ports take 4 clock buffers
  ECO: 14 buffers on long wires of failing setup paths
  repair_timing: final | 0 | 25 | 0 | ... | -7.276 | -7.3 | -14.4 | 4 | u_tile0/batch_start
  hold:          final | 0 | 270 | 0 | +0.0% | 2.035 | 0.000 | u_tap0/tile_readout_lane[0]$_SDFF_PN0_/SI
  ECO: 625 cells added, 25 sized

Where the release build's ECO put 77 clock buffers ahead of 29 input-port
registers and 137 buffers on long wires, this one needed 4 and 14. The
setup repair could not buffer tap 0's batch-start net (RSZ-0075 on its
driver) and stopped at -7.3 ps on tile 0's ``batch_start``, on the ECO's
extraction for the kept nets and wire-load estimates for the new ones.

ECO routing and threshold stage
-------------------------------

The ECO's routing of every net ended with 0 violations and 957,367 um
after 46 minutes on 12 threads (26.5 GB). On sign-off's parasitics of that
layout the threshold stage read (the release build's ``Before`` and
``After`` in brackets)::

  Before: setup -96.7 ps (TNS -248.0 ps), hold -22.1 ps (TNS -286.7 ps), 0 slew violations
          [setup -37.5 ps (TNS -2168.4 ps), hold -73.4 ps (TNS -851.9 ps)]
  Round 1, 115 cells swapped: setup 5.1 ps (TNS 0.0 ps), hold -22.1 ps (TNS -287.2 ps), 0 slew violations
  Hold round 1, 99 cells to RVT: setup 5.1 ps (TNS 0.0 ps), hold -14.2 ps (TNS -103.6 ps), 0 slew violations
  Clock leaves, round 1, 9 swapped: setup 5.1 ps (TNS 0.0 ps), hold -4.6 ps (TNS -30.5 ps), 0 slew violations
  Clock leaves, round 2, 8 swapped: setup 5.1 ps (TNS 0.0 ps), hold -0.9 ps (TNS -2.6 ps), 0 slew violations
  Clock leaves, round 3, 6 swapped: setup 5.1 ps (TNS 0.0 ps), hold 1.4 ps (TNS 0.0 ps), 0 slew violations
          [After: setup -12.6 ps (TNS -30.7 ps), hold -7.5 ps (TNS -107.2 ps)]

The ECO's own estimate (-7.3 ps) again read far better than the routed
layout (-96.7 ps), and again the threshold stage closed most of the gap
without moving a wire. These are the stage's figures in ``func`` at SS
and FF only.

Sign-off
--------

``make -j2 signoff`` in the same clone at ``8181a5c`` (no stage ran
again; the commits after ``5dd91ef`` change the bench, the mutant proofs
and documents). The tile passed again, and the top's run leaves only
items that ``signoff/pending`` lists::

  SIGNOFF PASS pfp_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF OPEN pfp_top (not signed off): 28 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt

  fail hold/shift/FF: -0.018053 ns (at least 0), u_tile0/rdo_data[101] to u_pulse_merge.gather_even[101]$_DFF_P_/D; 10 of 17513 endpoints miss, by 0.07057 ns in all
  fail hold/capture/FF: -0.018053 ns (at least 0), u_tile0/rdo_data[101] to u_pulse_merge.gather_even[101]$_DFF_P_/D; 10 of 17513 endpoints miss, by 0.07057 ns in all
  fail port_skew/func/SS/clk_core: 0.067161 ns (at most 0.04444), u_sequencer.lookahead_layer[1]$_DFF_P_/CLK at 0.7446, mean 0.6774; 5 of 543 port registers over
  fail port_skew/func/TT/clk_core: 0.049794 ns (at most 0.04444), u_sequencer.lookahead_layer[1]$_DFF_P_/CLK at 0.5667, mean 0.517; 4 of 543 port registers over

Setup passes in every mode and corner (+5.1 ps at SS in ``func``), and
hold passes in ``func`` (+1.4 ps at FF, +6.3 ps at SS, +7.6 ps at TT).
``record`` passed against the release build's figures. The other figures:
0 DRC markers, LVS, routing and ``ir`` (1.856%) pass, 91.47 mW, 4,662.9
um2 of cells, 957,367 um of wire, 31,215 cells at the top and 174,219 over
both levels, coverage 100% of lines and 99.5% of branches, mutants 29 of
30 and 17 of 20 (the four survivors are proved in ``tests/mutants``).

The hold miss is new, and the ECO made it. Its clock gate balance delays
the gather registers' gate by three buffers (``eco_clock_11`` to ``13``),
since at SS in ``func`` its 256 registers were 37.8 ps ahead of the
``clk_core`` mean. In the test modes at FF the same registers then take
their clock at 772 ps, while tile 0's readout, on pair 0's tree, arrives
at 728 ps::

  0.4033 ^ u_tile0/clk (pfp_tile)
  0.5704 ^ u_tile0/rdo_data[101] (pfp_tile)
  0.7283 ^ u_pulse_merge.gather_even[101]$_DFF_P_/D
  0.7720 ^ u_pulse_merge.gather_even[101]$_DFF_P_/CLK, hold time and pessimism: required 0.7464, slack -0.0181

The threshold stage, which ended at +1.4 ps of hold, reads only the
``func`` constraints, so it did not see this path. The port skew miss is
the sequencer's look-ahead registers (5 of 543), late by 67.2 ps at SS.

Next step: the threshold stage also reads the test modes' hold at FF, and
the ECO's clock gate balance checks test-mode hold before it delays a
gate.

Own checks
----------

From the same ``make -j2 signoff``, with flat timing and the
phase-boundary hold started by hand beside it once the two sign-off runs
had ended:

- passed: SLVT share (tile 0.42%, top 1.72% of cells), hold-buffer area
  (tile 3.81%, top 5.55% of cell area), the four-state reset check
  (``XCHECK PASS``), the four mutant proofs (``MUTANT PROOFS PASS``), the
  shift simulations of the tile (``SHIFT PASS: 4 chains, 3597 bits``) and
  the top (``SHIFT PASS: 39 chains, 35443 bits``, over an hour), the tile's
  capture patterns (``CAPTURE PASS``, 3,527 flops), and the views of both
  levels, each read back (LEF, Liberty, netlist, SDC per mode, the top's
  pin order);
- flat timing passes ``func`` at SS (setup +8.32 ps, hold +6.31 ps) and FF
  (hold +1.35 ps) and the test modes at SS, and fails them at FF on
  sign-off's path (hold -18.49 ps);
- the phase-boundary hold holds from the top into every pair and fails
  from pair 0 into the top by 18.1 ps at FF, the same path;
- the shift-load drop passed at both levels (tile 0.050% VDD and
  0.063% VSS, top 0.683% and 1.937%, estimates);
- not finished when the run record was written: the top's capture
  simulation (over an hour in), and so the IR table of both loads, which
  follows the own checks.

=========================  =================  =================
figure                     ``top-route-19``   ``top-route-20``
=========================  =================  =================
setup at SS                -12.6 ps           +5.1 ps
hold at FF, ``func``       -7.5 ps            +1.4 ps
hold at FF, test modes     -18.9 ps           -18.1 ps
port skew at SS            101.0 ps           67.2 ps
ports over 44.4 ps         28 of 543          5 of 543
top cell area              4,749.1 um2        4,662.9 um2
wire                       943,715 um         957,367 um
ECO cells added            947                625
=========================  =================  =================
