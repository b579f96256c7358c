Top route 7: threshold swaps on sign-off's parasitics
====================================================

The three misses left by ``top-route-6`` (build (c)) were all paths and
nets that the ECO had read as met on the wires before its routing. This
run adds a last stage, ``flow/pfp_top/vt_eco.tcl`` (commit ``9ea6efd``),
that reads sign-off's own parasitics of the ECO's final top and changes
threshold flavors only. The flavors of an ASAP7 cell share its outline and
pins, so no wire moves and the parasitics that the stage reads stay those
of the final layout. It ran on the final database of build (c), in the
flow variant ``vt``, whose final stage and GDS are now the top's. Nothing
before it was built again.

Sign-off's parasitics in the flow
---------------------------------

``make top-final`` first runs ``signoff run signoff/pfp_top.toml --only
parasitics -D final=eco`` on the ECO's final top, whose GDS is no longer
built. The first read of its SPEF into the flow's session lost 804 names
(``STA-1648``, ``STA-1650``), all of them clock buffers and nets that the
tree builder named after a net inside a kept module: sign-off writes
``clkbuf_0_u_tap3/gen_slot\[0\]\.slot_clk`` with a plain slash and the
divider ``|``, where the flow's database holds the slash escaped. The stage
gives those names their escape back and the divider ``/``. It then reads
what sign-off read, to the picosecond::

  804 names of .../build/signoff/pfp_top_eco/parasitics/SS.spef escaped
  804 names of .../build/signoff/pfp_top_eco/parasitics/FF.spef escaped
  Found 566 unannotated drivers.
  Before: setup -26.3 ps (TNS -117.9 ps), hold -18.3 ps (TNS -18.3 ps), 11 slew violations

The 566 drivers without parasitics are 542 clock-tree load cells with no
output net and 24 unused ``cmd_data`` inputs. The 11 slew violations are
counted against the flow SDC's 320 ps on every pin, tile pins included
(see below).

The stage
---------

Cells on a path short of 5 ps of setup at SS, and drivers of nets over
300 ps of slew, go to SLVT unless hold through them at FF falls under
5 ps. Cells on a path short of 5 ps of hold at FF go to RVT unless setup
through them at SS falls under 20 ps. A hold miss left after that takes an
earlier capture leaf (SLVT) or a later launch leaf (RVT), kept only where
the worst hold slack improves and setup stays above its margin. Its log::

  Round 1, 59 cells to SLVT: setup 5.4 ps (TNS 0.0 ps), hold -18.3 ps (TNS -18.3 ps), 6 slew violations
  Hold round 1, 12 cells to RVT: setup 5.4 ps (TNS 0.0 ps), hold -0.9 ps (TNS -0.9 ps), 6 slew violations
  Clock leaves: setup 5.4 ps (TNS 0.0 ps), hold 7.0 ps (TNS 0.0 ps), 6 slew violations
  ECO: 73 cells changed flavor

The 59 SLVT cells are the launch registers, inverters and halfway buffers of
the row bits from ``u_tap3`` into tiles 6 and 7, the head's
``head_row_valid`` path to the tap clock gates, and the row-bit buffers that
the slew target took. The 12 RVT cells are the three seed paths
``u_csr.seed[16|20|22]`` to ``u_head.head_seed``, launch register included;
they left -0.9 ps, which the two leaves closed:
``clkbuf_leaf_45_clk_top_regs`` (the head registers' leaf) to SLVT and
``clkbuf_leaf_60_clk_top_regs`` (the CSR's) to RVT. The stage times
``func`` only; the test modes are left to sign-off.

Sign-off
--------

``make top-final`` then wrote the final stage and GDS of the variant, and
the whole sign-off run, with ``--record``, ended::

  PASS  electrical   19 of 19 items passed, 229 s
  PASS  slack        69 of 69 items passed, 230 s
  PASS  clocks       39 of 39 items passed, 383 s
  PASS  ir           2 of 2 items passed, 583 s
  PASS  mutants      2 of 2 items passed, 1215 s
  PASS  drc          3 of 3 items passed, 1526 s
  figures: ... setup_slack_ns=0.005396 hold_slack_ns=0.007007 ...
  SIGNOFF PASS pfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its worst items: setup +5.4 ps at SS (``u_tap3/gen_slot[2].slot_data[35]``
into ``u_tile7/row_data[142]``), hold +7.0 ps at FF
(``u_head.read_word_lane[0]`` into ``u_head.head_readout_lane[0]``),
slew 0.3123 ns at ``u_tap3/gen_slot[2].slot_data[55]/D``, clock slew
54.0 ps at TT, drop 1.73% VDD and 1.85% VSS (estimate), power 92.0 mW. The
tile's whole run on the same tile GDS had passed before (``tile-route-1``),
and the top's levels check passes with it. This is the first ``SIGNOFF
PASS`` of the top.

Own checks on the same database: ``checks/slvt_share.tcl`` PASS (223 of
32,352 cells, 0.69%), ``checks/hold_buffer_area.tcl`` FAIL (5,157 hold
cells, 8.27%, as before), ``checks/shift_ir.tcl`` PASS (0.623% VDD,
1.737% VSS, estimate). The shift simulation of the
routed top passes (39 chains, 35,446 bits at ``scan_out``, 34,091 flops
checked after each of 10 shifts, 2,383 s of simulation).

Flat timing
-----------

``make flat-timing`` on this run's sign-off netlists and parasitics::

  FLAT func SS: setup overall     -62.04 ps  u_tap3/gen_slot[2].slot_data[35]$_DFF_P_/QN -> u_tile7/lane[0].shot_lane.next[4].value[2]$_DFF_P_/D
  FLAT func FF: hold  overall       3.09 ps  tile_scan_in[0]$_DFF_P_/QN -> u_tile0/rdo_data[2]$_SDFF_PP0_/SI
  FLAT func SS: FAIL 39 unconstrained endpoints
  FLAT shift FF: hold  overall     -36.14 ps  cmd_valid -> u_sequencer.command_action[0]$_DFFE_PP_/D
  FLAT shift SS: hold  overall     -15.79 ps  corr_ready -> u_pulse_merge.stored[4]$_SDFF_PN0_/D
  FLAT TIMING FAIL

The flat setup miss (-78.5 ps on build (c)) is the path that sign-off now
passes by +5.4 ps through the tile's Liberty view. The view states each
input's setup as a scalar. At ``row_data[335]`` it gives 327.1 ps, where
the flat paths need 377.9 ps (532.6 ps from the pin to ``F_next``, a
37.8 ps setup time and 192.5 ps of the tile's own clock latency). Written
again from the same routed tile with a set input slew, the view reads::

  input slew at row_data    0 ps     50 ps    95 ps    150 ps   250 ps
  setup (fall), ps          327.1    340.8    349.3    357.5    368.8

The pin sees 95 ps at the top, so 22 ps of the 51 ps comes from the
view's ideal input slew; the other 29 ps was not traced. The parasitics
are not the cause: the flow's and sign-off's extractions of the tile and of
the top agree net by net in capacitance and resistance. Under the view
lies a late launch as well: the tap registers clock at 730 ps at SS,
55 ps after the tile registers that they feed.

The test-mode input holds are a difference of reference, not of paths.
Both sessions count the port budgets from the register nearest the mean
arrival of ``clk_scan0``. Sign-off's mean is over the top's registers and
picks ``u_tap1/tile_seed[10]/CLK``, where ``cmd_valid`` meets hold by
+9.1 ps at FF. The flat session's mean also counts the registers inside
the tiles of pair 0, and picks ``u_snapshot.x_out[37]/CLK``, 45 ps earlier at FF.

Before and after
----------------

===========================  =====================  =====================
figure                       ``top-route-6`` (c)    this run
===========================  =====================  =====================
verdict                      FAIL, 28 passed        PASS, 30 passed
setup, worst of all modes    -26.3 ps (func, SS)    +5.4 ps (func, SS)
hold, worst of all modes     -18.3 ps (FF)          +7.0 ps (FF)
slew pins over 0.32 ns       3                      0
SLVT cells                   0.50%                  0.69%
hold cells                   8.27%                  8.27%
shift-load drop (estimate)   0.62% VDD, 1.74% VSS   0.62% VDD, 1.74% VSS
flat setup, func SS          -78.5 ps               -62.0 ps
flat hold, func FF           -18.3 ps               +3.1 ps
===========================  =====================  =====================

What is still open
------------------

- The stage times ``func`` only, at SS and FF; sign-off's run of every
  mode is what judges the test modes.
- Six row inputs of tiles 6 and 7 (``row_data[166]``, ``[178]``,
  ``[242]``) see 321 to 344 ps of slew at SS, which the flow SDC's
  320 ps limit counts and sign-off does not, since the tile's Liberty view
  sets no limit on its inputs. Their drivers are SLVT already, so a
  larger driver, and new wires, would be needed.
- Hold cells at 8.27% and flat timing, both in ``signoff/pending``.
