Top route 10: the tile's view with derated input checks, top rebuilt
===================================================================

Commit ``f92bc53`` writes the tile's Liberty views with input checks
timed again, and gives the ECO a 2 ps hold margin and a slew target 20%
under the limit. The new views changed the top's synthesis stamp, so
``make top-final`` rebuilt the top from synthesis on 12 threads (synthesis
to detailed route in 72 minutes, ECO with its routing 50 minutes). The tile
was not rebuilt; its results are those of ``tile-route-1``.

The tile's view
---------------

``top-route-7`` traced the flat miss into tile 7 to the tile's Liberty
view. Two causes were measured on ``top-route-9``'s tile, at SS:

- ``write_timing_model`` takes every input at an ideal slew. Written again
  with the sign-off row pin's 270 ps of slew, ``row_data[142]`` reads
  setup 365.6 ps (rise) and 372.7 ps (fall) against 334.4 and 328.9.
- It also leaves out the timing derates. Written with the derates reset to
  1.0 the view came out identical, byte for byte, to the one written with
  them on.

The view script (``flow/pfp_top/tile_abstract.tcl``) therefore keeps the
model's pins and output arcs and times each input's setup and hold again
in the same session, with the derates on, from an input delay of zero at
the clock port and without uncertainty (the top adds its own). Each check
becomes a table over the input's slew at 0, 80, 160, 240 and 320 ps, and
each input gets a 320 ps slew limit, the top's own. With the derates reset,
the script's figures equal the model's to the last written digit (setup
365.63 and 372.71 ps at 270 ps, hold -43.70 and -55.16 ps at an ideal
slew), which checks the method. ``row_data[142]`` in the slow view:

==========  ===================  ===============================================
check       old view             new view, at 0 / 80 / 160 / 240 / 320 ps
==========  ===================  ===============================================
setup rise  334.4                368.3 / 385.6 / 394.0 / 399.2 / 404.4
setup fall  328.9                362.6 / 383.7 / 396.1 / 405.2 / 414.2
hold rise   -43.7                -20.9 / -36.5 / -44.0 / -48.7 / -53.4
hold fall   -55.2                -31.8 / -50.8 / -62.1 / -70.3 / -78.4
==========  ===================  ===============================================

Sign-off's netlist, SPEF and constraints of ``top-route-9``, timed in a
session of our own with the new views in place of the old, read what flat
timing reads::

  u_tile7/row_data[142] (pfp_tile)      942.13 1009.31  -67.18 (VIOLATED)
  worst slack min (FF) 4.94 at u_tile0/scan_in[0]

against flat timing's -62.0 ps at SS and +3.1 ps at FF, where sign-off had
passed +5.4 and +6.3 ps through the old view. The same session lists the
six row inputs of tiles 6 and 7 at 320.7 to 344.4 ps over the new limit.

The top against the new view
----------------------------

With the row inputs' real checks in view, the flow's own repair took them
on. After the tree, setup repair went from -107.8 ps to +0.04 ps (36 cells
resized, 35 buffers), most of the worst endpoints being row inputs of
tiles 6 and 7; after global route from -24.1 to +0.09 ps. Global route had
no overflow, and detailed route ended with 0 violations. The ECO's log::

  Before the ECO: setup -32.2 ps (TNS -237.9 ps), hold -17.2 ps (TNS -1382.8 ps), 54 slew and 0 capacitance violations
  ECO: 333 nets over the slew limit, 333 buffers halfway
  ECO: 7 clock gates delayed with 14 buffers
  [INFO RSZ-0032] Inserted 136 hold buffers.
  ECO: 483 cells added, 65 sized

The ECO's routing ended with 0 violations, and the threshold stage read
sign-off's parasitics of it::

  Before: setup -12.4 ps (TNS -139.4 ps), hold -4.0 ps (TNS -6.8 ps), 7 slew violations
  Round 1, 145 cells swapped: setup 5.1 ps (TNS 0.0 ps), hold -4.0 ps (TNS -6.8 ps), 3 slew violations
  Hold round 1, 265 cells to RVT: setup 5.1 ps (TNS 0.0 ps), hold 2.5 ps (TNS 0.0 ps), 3 slew violations
  Clock leaves, round 1, 4 swapped: setup 5.1 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps), 3 slew violations
  ECO: 437 cells changed flavor

Sign-off
--------

The whole run, with ``--record``::

  FAIL  electrical   16 of 19 items passed, 272 s
        fail slew/func/SS: 3 pins over; worst u_tap3/gen_slot[2].slot_data[70]$_DFF_P_/D 0.3322 ns (at most 0.32), u_tap3/gen_slot[0].slot_data[85]$_DFF_P_/D 0.3295 ns (at most 0.32)
  FAIL  slack        68 of 69 items passed, 275 s
        fail setup/func/SS: -0.009419 ns (at least 0), corr_ready to u_pulse_merge.out_data[97]$_DFFE_PP_/D; 35 of 17508 endpoints miss, by 0.1134 ns in all
  FAIL  clocks       36 of 39 items passed, 367 s
        fail slew/func/TT: 62.346 ps (at most 60), u_tap3/tile_row_valid$_SDFF_PN0_/CLK; 1 of 5881 pins over
  PASS  ir           2 of 2 items passed, 552 s
  PASS  mutants      2 of 2 items passed, 952 s
  PASS  drc          3 of 3 items passed, 1181 s
  SIGNOFF FAIL pfp_top (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

Hold +5.0 ps at FF, cell area 4,497.2 um2, power 92.0 mW, drop 1.73% VDD
and 1.85% VSS (estimate). The row inputs into the tiles now pass through
the honest view; the three misses lie elsewhere:

- The input path from ``corr_ready`` into the output register counts from
  ``u_tap2/gen_slot[3].slot_data[78]/CLK`` at sign-off, but from
  ``u_tap1/tile_seed[10]/CLK`` in the threshold stage, which read the SDC
  that the flow wrote at the tree stage, where its reference register was
  chosen. The stage saw +5.1 ps where sign-off reads -9.4 ps.
- Two spine nets from the head to the taps (``net15223``, driven by
  ``place15224``, BUFx3 in SLVT, and ``net16200``, BUFx5 in SLVT), each
  about 140 um long, were under the ECO's 256 ps target before its
  routing and reach 0.33 ns after it.
- ``u_tap3/tile_row_valid`` sits 38 um from its leaf buffer, whose ten
  sinks span 92 um; its clock pin reads 73.5 ps at SS and 62.3 ps at TT.

Own checks
----------

::

  PASS slvt_share pfp_top: 399 of 31462 cells SLVT, 1.27% against 28%, area 50.3 of 4497.2 um2 (1.12%), 6_final.odb
  PASS hold_buffer_area pfp_top: 3876 hold cells, 283.1 of 4497.2 um2 (6.30%) against 8%, 3852 named hold, 2732 new since placement and needed by hold at FF, 2708 both, 6_final.odb
  PASS shift_ir pfp_top: VDD 0.622% (4.35 mV), VSS 1.738% (12.17 mV), against 2.0% at 1.0 times the load (2.5% at 1.25 times), ... estimate from a flop toggle rate of 0.5 per shift cycle
  SHIFT PASS: 39 chains, 35446 bits checked at scan_out, 34091 flops checked after each of 10 shifts

The hold cells fell from 5,157 to 3,876: the tree's repair now finished
within its margin, and the ECO added 136 hold buffers with its 2 ps margin.

Flat timing on the sign-off netlists and SPEF, with the script of commit
``a6497a0`` (the 39 endpoints under the ``func`` SDC's maximum delay on
the chain ports now count as bounded; the same script fails when that
bound is taken out of the SDC)::

  FLAT func SS: setup overall     -39.27 ps  corr_ready -> u_pulse_merge.out_data[97]$_DFFE_PP_/D
  FLAT func SS: setup crossing     10.10 ps  u_tap3/gen_slot[3].slot_data[79]$_DFF_P_/QN -> u_tile6/lane[5].shot_lane.tail_tree[3]$_DFF_P_/D
  FLAT func FF: hold  crossing     -4.20 ps  u_tile3/rdo_data[106]$_SDFF_PP0_/QN -> u_pulse_merge.gather_odd[106]$_DFF_P_/D
  FLAT shift SS: hold  overall     -47.64 ps  reg_wdata[3] -> u_reg_port.held_wdata[3]$_DFFE_PP_/D
  FLAT shift FF: hold  overall     -34.67 ps  cmd_valid -> u_sequencer.error_order$_SDFF_PN0_/D
  FLAT shift FF: hold  crossing     -0.28 ps  u_tile1/rdo_data[113]$_SDFF_PP0_/QN -> u_pulse_merge.gather_odd[113]$_DFF_P_/D

Across the tile boundary, setup into the tiles now meets by 10.1 ps (was
-62.0 ps). The port paths (``corr_ready``, ``reg_wdata``, ``cmd_valid``)
count from another reference register than at sign-off, since the flat
session's mean clock arrival takes in the tiles' registers. Hold from the
tiles' ``rdo_data`` registers into the gather register misses by up to
4.2 ps at FF, where sign-off reads the same paths through the view's
output arcs with some picoseconds more; the view's output arcs come
unchanged from ``write_timing_model`` and were not timed again.

Before and after
----------------

===========================  =====================  =====================
figure                       ``top-route-9``        this run
===========================  =====================  =====================
tile view                    model as written       input checks timed again
verdict                      PASS, 30 passed        FAIL, 27 passed
setup, sign-off              +5.4 ps                -9.4 ps (port path)
hold, sign-off               +6.3 ps                +5.0 ps
slew pins over 0.32 ns       0                      3 (0.3322 ns)
clock pins over 60 ps (TT)   0 (54.0 ps)            1 (62.3 ps)
flat setup into the tiles    -62.0 ps               +10.1 ps
flat hold across the tiles   +3.1 ps                -4.2 ps
hold cells                   8.27% (5,157)          6.30% (3,876)
SLVT cells                   0.89%                  1.27%
cell area                    4,547.1 um2            4,497.2 um2
===========================  =====================  =====================

``top-route-9`` passed sign-off only because the old view read the row
inputs 60 ps faster than they are.

Not done or still open
----------------------

- The three sign-off misses above. Commit ``b935505`` has the threshold
  stage read the ``func`` SDC once sign-off's parasitics are in, takes
  slew nets within 30% of the limit in the ECO and gives leaf buffers of
  clock pins over 65 ps at SS the SLVT flavor; it is tried in
  ``top-route-11``.
- The ECO stage, like the threshold stage before that commit, reads the
  SDC that the flow wrote, with the tree stage's reference registers.
- The view's output arcs are not timed again. On the path of the flat
  hold miss, the tile's own path from its clock pin to ``rdo_data[106]``
  takes 168.3 ps at FF with the early derate in flat timing, and the
  view's arc gives 176.4 ps at sign-off, which is the underated delay:
  the model writer leaves out the derates here too. The fast view's output
  arcs should take the early derate and the slow view's the late one.
- A second make started in the same build area (the own checks beside
  the chains and the shift simulation) raced on the stamps and started the
  top's placement again; it was stopped before the tree stage. The
  placement it wrote was compared cell by cell with the tree stage's input
  (33,649 cells in place, the other 1,311 moved by the tree's legalizer),
  and the later stages' dates were set back. The chain description
  (``scan/pfp_top_chains.txt``), the shift simulation and the shift-load
  drop above come from this top, run afterwards one make at a time.
