Top RC 1: the global-route estimate against sign-off's extraction
==================================================================

Before its ECO, the routed top of ``top-route-15`` read setup -52.3 ps at
SS, hold -22.4 ps at FF and 830 nets over the ECO's 224 ps slew bound, while
the global-route repair had left it clean on the flow's own estimate. The
ECO then added 1,203 cells. This record compares the flow's parasitic
estimate with sign-off's extraction on that routed top, finds where they
part, and sets the layer RC and the repair margins from it.

Method
------

Sign-off extracts with OpenROAD's ``extract_parasitics`` and the platform's
RCX rules (``rcx_patterns.rules``), after setting the cut resistances (17.2,
11.8, 8.2 and 6.3 ohm for V1 to V3, V4 and V5, V6 and V7, V8 and V9). ASAP7
has one rule set, so its SS, TT and FF SPEF files are identical. We
extracted ``base/5_route.odb`` of ``top-route-15`` the same way. On the
27,353 nets that it shares with sign-off's SPEF of the final top, the total
capacitance agrees at a median ratio of 1.001 (10th and 90th percentiles
0.84 and 1.16, where the ECO rerouted or changed neighbours), and timed
with it the routed top reads exactly the ECO's starting figures (setup
-52.3 ps, hold -22.4 ps, 47 pins over 320 ps). Our count of nets over
224 ps reads 852 where the ECO's report listed 830.

In one OpenROAD session on the same database we then ran
``estimate_parasitics -global_routing`` from the database's route guides,
first with the platform's values (the flow's ``setRC.tcl``; the project's
layer file then held only M8 and M9) and then with candidate values, and
last read the extraction. Each step was timed in ``func`` at SS and FF with
``constraints/pfp_top/func.sdc`` and the flow's Liberty files. Per-layer
resistance and capacitance come from a least-squares fit of each net's
extracted wire R (less its via resistance) and wire C against its length on
each layer, both from the global route and from the detailed route.

Per layer
---------

Signal nets, 20,496 of them with 694 mm of routed wire (clock nets, 410
with 16 mm, are fitted apart). R is in ohm/um and C in fF/um. "Routed" fits
against the detailed route's lengths, "global" against the global route's,
which is the one that the repair sees.

=====  ==========  ========  ======  ======  ========  ======  ======  =====  ========
layer  length um   R flow    R fit   R fit   C flow    C fit   C fit   C fit  C
                             routed  global            routed  global  clock  proposed
=====  ==========  ========  ======  ======  ========  ======  ======  =====  ========
M2     57,565      46.2      30.4    37.5    0.185     0.168   0.138   0.147  0.159
M3     309,824     36.3      31.3    32.0    0.154     0.169   0.170   0.165  0.188
M4     59,175      20.3      18.3    19.8    0.189     0.147   0.142   0.137  0.150
M5     182,487     19.3      19.0    19.0    0.172     0.202   0.202   0.154  0.219
M6     35,518      11.9      11.9    12.1    0.176     0.142   0.141   0.118  0.148
M7     49,756      12.5      12.5    12.5    0.147     0.214   0.213   0.151  0.224
=====  ==========  ========  ======  ======  ========  ======  ======  =====  ========

The platform's values were fitted on other designs. Here they overstate
resistance on M2 and M3 and capacitance on the horizontal layers, and they
understate capacitance on the vertical layers M3, M5 and M7 by 9%, 15%
and 31%. Those layers carry the spine, where the trunk runs at minimum
pitch with neighbours on both sides. The fits hardly move between all
signal nets, nets over 50 um, the row-bit nets and the tap nets (M5 0.194 to
0.209, M7 0.185 to 0.214), so one set of per-layer values serves.

Per net
-------

A second cause lies in the SPEF itself. The extractor keeps a straight run
as one resistor and hangs the run's coupling capacitance on one of its two
nodes. For the worst row-bit net (``net15845``, 153 um of M3 to two tap
registers) 23 of its 34 fF sit at the far end of a 3.9 kohm resistor, so
its wire delay and slew exceed what the same capacitance spread along the
wire gives. No per-layer value reproduces this exactly on every net,
which is why the slew margin below is wider than the capacitance error.

Ratios are the estimate over the extraction, load slew and driver-to-load
stage delay at SS, and are given with the platform's values and the
proposed ones. The worst net is the one with the highest extracted slew.

===================  =====  =========  ================  ================  =================  ==================================
group                nets   slew, ext  slew ratio,       worst slew        stage delay        worst net: slew ext, platform,
                            median     median            ratio             ratio, median      proposed
===================  =====  =========  ================  ================  =================  ==================================
row bits, head       3,355  61.4 ps    0.915 to 1.004    0.492 to 0.620    0.944 to 1.013     ``net15845``: 357.1, 228.8, 267.5 ps
to taps
tap to tile pins     5,001  49.6 ps    1.054 to 1.041    0.588 to 0.680    1.098 to 1.042     ``net14434``: 241.0, 200.9, 209.7 ps
scan enable,         207    159.0 ps   1.072 to 1.068    0.610 to 0.698    not timed          ``net19324`` (52 SE pins): 274.9,
test_mode                                                                                     227.9, 239.6 ps
clock                1,325  20.3 ps    1.020 to 1.032    0.527 to 0.646    1.010 to 1.019     ``clock_balance_1_out``: 267.6,
                                                                                              329.7, 351.0 ps
===================  =====  =========  ================  ================  =================  ==================================

The row-bit nets are the whole problem: 31 of the 33 nets over 320 ps at
extraction are row-bit nets into the taps, and among the 606 row-bit nets
over 224 ps the extraction reads a median of 1.46 times the platform
estimate (worst 1.92). With the proposed values the median is 1.26 and the
worst 1.61. The scan enable and test_mode nets stay in a constant state
in ``func``, so their stage delays are not timed. The clock estimate errs
high with both sets of values, because clock wires see fewer neighbours
than the spine.

Re-estimate
-----------

Global-route estimate of ``base/5_route.odb`` in ``func``, against the
extraction of the same database:

=========================  ============  ============  ============
figure                     platform      proposed      extraction
=========================  ============  ============  ============
setup, SS                  -2.2 ps       -50.8 ps      -52.3 ps
setup, FF                  +184.2 ps     +166.3 ps     +163.3 ps
hold, SS                   +22.9 ps      +11.3 ps      -3.2 ps
hold, FF                   +0.0 ps       -12.2 ps      -22.4 ps
pins over 320 ps           1             1             47 (33 nets)
nets over 256 ps           1             75            347
nets over 224 ps           83            328           852
=========================  ============  ============  ============

The worst setup path is the same in both (the enable of the tap 3 clock
gates, ``u_tap3/gen_slot[2].u_gate.gate/ENA``), and the estimate is now
within 1.5 ps of it. The worst hold path differs. The extraction's is a
scan input inside the head (``u_head.gen_slot[0].slot_data[70]`` to
``u_head.head_seed[26]`` SI), where the capture clock arrives 140 ps after
the launch clock, and the estimate's is a tile output into the pulse merge.

Proposed values
---------------

The layer file now holds a full set that replaces the platform's: per-layer
capacitance fitted against the global route and set 5% above the highest
of the fits on all signal nets, row-bit nets and tap nets; resistance kept
at the platform's values, which run from 2% below to 23% above the global
fit and so partly cover the lumped coupling; the platform's via resistances; and
``set_wire_rc`` capacitance of 0.191 fF/um for signals and 0.160 fF/um for
clocks, the proposed layers averaged over the routed lengths. The file was
read only before the final report. It is now also read at the start of the
global route stage, so the repair there sees these values, while the
placement and clock tree stages keep the platform's, on which the tree's
balance targets were set.

For repair at global route:

- ``SLEW_MARGIN`` 35 (208 ps). With the proposed values the lowest
  estimate among the 31 row-bit nets over 320 ps at extraction is
  216.8 ps, which needs 32%. With the platform's values it was 185.5 ps,
  which would need 42%.
- ``CAP_MARGIN`` is not needed: neither the estimate nor the extraction
  has a capacitance violation.
- ``HOLD_SLACK_MARGIN`` stays at 10 ps. The remaining hold gap (10.2 ps at
  FF) is on a different path, through clock arrival, which the layer
  values do not address.

Not checked
-----------

- The values were fitted and judged on the same routed database. The flow
  was not run again, so how the repair at global route responds, its cell
  count and what the ECO then finds are not known.
- ``5_1_grt.odb`` was not estimated on its own. The estimate used the route
  guides kept in ``5_route.odb``, whose netlist differs from it only by
  fill cells.
- Only ``func`` was timed. The shift and capture modes, and the scan enable
  net in shift, were not.
- The clock tree stage keeps the platform's values, so the new
  ``set_wire_rc`` values serve only the estimates of nets that the repair
  after global route makes.
- The hold path through the head's clock arrival was not traced further.

Outcome
-------

``top-route-17`` was built with these values and margins (commit
``1c301f2``). Its repair after global route mended 628 slew nets and left
setup at -16.7 ps and hold at -20.0 ps in its own estimate. Extracted, the
routed top reached its ECO with no slew violation and 289 nets within the
ECO's 20% target, against 830 in ``top-route-15``, and the ECO added 594
cells against 1,203. Setup and hold at the ECO's start read -48.3 and
-43.1 ps, so the estimate was still about 30 ps optimistic on the row
inputs of tile 7 and on the command port's hold paths, whose error lies in
the clock arrivals rather than in the wires (``runs/top-route-17.rst``).
