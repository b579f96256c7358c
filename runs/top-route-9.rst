Top route 9: the extended threshold stage on build (c)
======================================================

Commit ``dc48507`` keeps the ECO at ``top-route-6``'s 10 ps hold margin
and extends the threshold stage, as ``top-route-8`` describes: hold takes
up to three clock buffers above a register, in rounds, and a net over the
slew target whose driver is SLVT already gets an SLVT driver ahead of it
and RVT loads. The stage ran again on the final database of
``top-route-6`` build (c), whose ECO results were kept from that build
(the ECO script is the same file), and ``make top-final`` redid only
sign-off's parasitics of the ECO's top, the stage, the final stage and
the GDS. Its log::

  Before: setup -26.3 ps (TNS -117.9 ps), hold -18.3 ps (TNS -18.3 ps), 11 slew violations
  Round 1, 106 cells swapped: setup 5.4 ps (TNS 0.0 ps), hold -18.3 ps (TNS -18.3 ps), 6 slew violations
  Round 4, 5 cells swapped: setup 5.4 ps (TNS 0.0 ps), hold -18.3 ps (TNS -18.3 ps), 6 slew violations
  Hold round 1, 12 cells to RVT: setup 5.4 ps (TNS 0.0 ps), hold -0.9 ps (TNS -0.9 ps), 6 slew violations
  Clock leaves, round 1, 2 swapped: setup 5.4 ps (TNS 0.0 ps), hold 6.3 ps (TNS 0.0 ps), 6 slew violations
  ECO: 173 cells changed flavor

125 cells went to SLVT and 48 to RVT (``top-route-7``: 61 and 12). The
two clock buffers are ``clkbuf_leaf_45_clk_top_regs`` and the buffer two
levels above it, both to SLVT, which move the head registers' clock
earlier; ``top-route-7`` had taken the leaf and the CSR's leaf instead.
The six slew violations left in the stage's view are tile pins (below).

Sign-off
--------

The whole run, with ``--record``::

  PASS  electrical   19 of 19 items passed, 224 s
  PASS  slack        69 of 69 items passed, 228 s
  PASS  clocks       39 of 39 items passed, 338 s
  PASS  ir           2 of 2 items passed, 778 s
  PASS  mutants      2 of 2 items passed, 1330 s
  PASS  drc          3 of 3 items passed, 1567 s
  figures: ... setup_slack_ns=0.005396 hold_slack_ns=0.006255 ...
  SIGNOFF PASS pfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup +5.4 ps at SS (``u_tap3/gen_slot[2].slot_data[35]`` into
``u_tile7/row_data[142]``), hold +6.3 ps at FF (``u_csr.seed[16]`` into
``u_head.head_seed[16]``), slew 0.312 ns at worst, clock slew 54.0 ps at
TT, drop 1.73% VDD and 1.85% VSS (estimate), power 92.0 mW.

Own checks
----------

::

  PASS slvt_share pfp_top: 288 of 32352 cells SLVT, 0.89% against 28%, area 37.6 of 4547.1 um2 (0.83%), 6_final.odb
  FAIL hold_buffer_area pfp_top: 5157 hold cells, 376.1 of 4547.1 um2 (8.27%) against 8%, 5152 named hold, 3596 new since placement and needed by hold at FF, 3591 both, 6_final.odb
  PASS shift_ir pfp_top: VDD 0.623% (4.36 mV), VSS 1.737% (12.16 mV), against 2.0% at 1.0 times the load (2.5% at 1.25 times), ...

The shift simulation of the routed top passes::

  SHIFT PASS: 39 chains, 35446 bits checked at scan_out, 34091 flops checked after each of 10 shifts

``make flat-timing`` gives the figures of ``top-route-7``, whose record
traces them::

  FLAT func SS: setup overall     -62.04 ps  u_tap3/gen_slot[2].slot_data[35]$_DFF_P_/QN -> u_tile7/lane[0].shot_lane.next[4].value[2]$_DFF_P_/D
  FLAT func FF: hold  overall       3.09 ps  tile_scan_in[0]$_DFF_P_/QN -> u_tile0/rdo_data[2]$_SDFF_PP0_/SI
  FLAT shift SS: hold  overall     -15.79 ps  corr_ready -> u_pulse_merge.stored[4]$_SDFF_PN0_/D
  FLAT shift FF: hold  overall     -36.10 ps  cmd_valid -> u_sequencer.command_action[0]$_DFFE_PP_/D
  FLAT TIMING FAIL

with 39 unconstrained scan inputs in ``func``, as before.

Before and after
----------------

===========================  =====================  =====================  =====================
figure                       ``top-route-6`` (c)    ``top-route-7``        this run
===========================  =====================  =====================  =====================
verdict                      FAIL, 28 passed        PASS, 30 passed        PASS, 30 passed
setup, worst of all modes    -26.3 ps               +5.4 ps                +5.4 ps
hold, worst of all modes     -18.3 ps               +7.0 ps                +6.3 ps
slew pins over 0.32 ns       3                      0                      0
cells changed in flavor      n/a                    73                     173
SLVT cells                   0.50%                  0.69%                  0.89%
hold cells                   8.27%                  8.27%                  8.27%
===========================  =====================  =====================  =====================

Not done or still open
----------------------

- The stage times ``func`` only; sign-off's run judges every mode.
- Six row inputs of tiles 6 and 7 stay at 321 to 344 ps of slew at SS in
  the stage's view, which sign-off does not count (the tile's view sets no
  limit on its inputs).
- Hold cells 8.27% after four attempts (``top-route-8`` reached 7.71% at
  the cost of a slew miss), and flat timing; both in ``signoff/pending``.
