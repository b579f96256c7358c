Top placement 1: first placed top at 888.8 ps
=============================================

The top was synthesized with the tile as a hard macro (its LEF and Liberty
views written from the placed tile, one corner per session), floorplanned
with the tiles, banks and snapshot macros placed by ``flow/pfp_top`` and
placed with scan flops swapped and seven top chains stitched. Timing is read
at SS in functional mode with placement parasitics and ideal clocks
(``flow/pfp_top/place_report.tcl``).

Three runs decided the result:

========================================================  =========  =========  ========
run                                                       setup WNS  setup TNS  hold WNS
========================================================  =========  =========  ========
chains across domains, scan ports timed on ``clk_core``   -1031 ps   -4859 ps
flat synthesis                                            -71.5 ps   -301.6 ps
``pfp_tap`` kept as its own module                        +27.1 ps   0          +11.3 ps
========================================================  =========  =========  ========

- In the first run the top chains step between the three functional domains,
  and the scan ports were timed against ``clk_core``. In functional mode the
  scan ports are now bounded to 2 ns and each chain step that crosses domains
  to one core period, with no hold check and a written reason.
- In the second run flat synthesis merged the identical control registers of
  the four taps into one set, which then drove all eight tiles. Keeping
  ``pfp_tap`` as a module restores one set a pair.
- The worst remaining path runs from ``u_tap3`` to the ``row_data`` pins of
  tiles 6 and 7. The tile's view takes 540 ps of setup there, which leaves the
  top 321 ps.

=======================================  ======================================
item                                     value
=======================================  ======================================
die                                      146.45 x 725.76 um
spine                                    42.17 um
gaps between tiles of a column           4.06 um (six gaps)
synthesized cells                        20,114 (20,092 standard cells, 18 macros)
placed instances                         34,445 (9,577 taps), 4,084.5 um2
flops                                    5,843, 16 clock gates
Vt mix                                   LVT 96.8%, RVT 3.2%, SLVT 0%
global route after placement             0 overflow (M3 39.8%, M5 28.6%, M7 6.9%)
pins                                     434 north, 84 west, 84 south
scan chains                              7 of 834 to 835 flops
=======================================  ======================================

Routability-driven placement was turned off: its estimate showed about 30% of
the die overflowing and it had not converged after 20 minutes, while the
global route of the timing-driven placement has no overflow.

The floorplan check passed on the placed database and failed with 23
failures on a copy with one tile moved 7 um, one bank flipped and two
``corr_data`` pins swapped. ``signoff run --early`` on the placed database
passed lock, placement (taps), exceptions, constrained and sdc in all three
modes.

IR estimate
-----------

``make top-ir`` ran ``analyze_power_grid`` on the placed top with estimated
power, an estimate since it rests on the typical-only SRAM figures of the
specification (3.5 mW a bank, 0.8 mW a snapshot macro), 20.95 mW a tile from a
power estimate of the placed tile, and 0.5 activity on every net, 243 mW in
all, with the bumps as 16 um pads on the M9 straps of a 50 um alternating
grid::

  ESTIMATE VDD worst static drop 24.40 mV, 3.486% of 0.70 V, at _23296_
  ESTIMATE VSS worst static drop 29.11 mV, 4.159% of 0.70 V, at _23296_
  pfp_tile           worst 9.70 mV (1.385%) at u_tile5
  fakeregfile_64x64  worst 18.82 mV (2.689%) at u_snapshot.u_bank_x.u_macro

Both rails are over the top's share of 2.0%. The worst point is the cell that
muxes the top's core clock, which drives 1,049 clock pins before a clock tree
exists, so its current is far above what it will carry after the tree. The
west snapshot macro is also over the share and is not explained; only one M5
strap of each net crosses each snapshot macro.

What was not checked
--------------------

The tile views come from the tile before its clock tree, so the tap-to-tile
slack will move. The slot muxes and head registers of the right-hand bank
pairs drift into the spine, because no region holds them in their channel.
The top's own cell count is about twice the specification's estimate of
10,000; the locked size limit (20,000 planned, 1.5 times allowed) holds.
