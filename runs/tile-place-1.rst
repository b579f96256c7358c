Tile placement 1: first placed tile at 888.8 ps
===============================================

The tile was taken from synthesis through detailed placement with the scan
flops swapped in after the floorplan, four chains stitched by location after
global placement, and the RTL's 105 clock gates in place. Timing is read at SS
with the functional SDC, placement parasitics, ideal clocks, 5% derates and
27 ps of setup uncertainty (``flow/pfp_tile/place_timing.tcl``).

=====================  ==========================
item                   value
=====================  ==========================
die                    49.14 x 122.85 um (2.50:1)
core                   46.98 x 120.69 um
utilization            53.7%
instances              20,001 (1,148 taps)
cell area              3,045.7 um2 with scan
pins                   699 on the east edge, 0.173 um mean pitch
scan chains            881, 882, 882, 882 flops
setup WNS / TNS        +81.9 ps / 0
hold WNS               +9.4 ps
Vt mix                 LVT 99.5%, RVT 0.5%, SLVT 0%
=====================  ==========================

The five worst paths have one shape, from ``tail_tree_used`` through a
buffer with 41 loads, the OR3 and AND3 that form a bit of ``F_cur`` and the
seven XOR levels into ``F_next`` of lane 0::

  tail_tree_used$_SDFFE_PP0P_/QN (SDFHx1)        90.7
  place1880/Y (BUFx5, 41 loads)                 167.4
  _17620_/Y (OR3x2)                             238.2
  _18404_/Y (AND3x2)                            266.7
  ... seven XOR levels ...                      630.7
  place1711/Y (BUFx2, 12 loads)                 720.2
  lane[0].shot_lane.next[2].value[2]/D          735.6   required 817.5, slack +81.9

The boundary path proper (tile input, AND, seven XOR levels, ``tail_tree``)
has +104.3 ps. It meets in LVT with no SLVT, which the plan review's R12
expected to need, because bits 124 to 127 of ``F_cur`` are held as two flops
XORed on read and the twirl XOR is off the path.

Checks run on the placed database: the floorplan check passed its eight items
and failed, as it must, on a copy with ``row_data[200]`` moved to the north
end; ``signoff run --early`` passed lock, placement (taps), exceptions,
constrained and sdc in all three modes.

What was not checked
--------------------

No clock tree, so hold and the clock skew are not real figures yet. The
placed picture (``runs/pictures/pfp_tile_placed.png``) shows a strip along
the west edge, 3 to 9 um wide, left empty because the placer pulls the cells
toward the pin edge.
