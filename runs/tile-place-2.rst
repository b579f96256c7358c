Tile placement 2: west strip and chain order, trials from the floorplan
=======================================================================

Two trials on the tile's floorplan database of the ``make signoff`` run of
commit ``91cee09`` (``top-route-19``), each in a build folder of its own, 4
threads, with the committed configuration and one setting changed on the
command line. Neither is in the flow: each changes the tile's placement and
therefore every later stage of both levels, and the release build was
already running. The base column is that run's own tile, whose routed
figures equal ``tile-route-1``. Timing is ``flow/pfp_tile/place_timing.tcl``
on the placed database (SS, ``func``, placement parasitics, ideal clocks).

West strip
----------

The placer's target density is the platform's 0.60 against a core filled
to 53.7%, so it may leave a tenth of the core empty, and it leaves it on
the side away from the pins (all on the east edge). With the target at
0.56 the cells reach the west edge (``runs/pictures/pfp_tile_placed_density56_small.png``);
0.58 lies between.

======================================  ===========  ===========  ===========
figure                                  base (0.60)  0.58         0.56
======================================  ===========  ===========  ===========
empty strip from the west edge, mean    5.27 um      3.89 um      2.43 um
empty strip from the west edge, median  4.91 um      3.83 um      1.89 um
HPWL after detailed placement           81,598 um    83,394 um    85,692 um
setup WNS at placement                  +81.9 ps     +69.7 ps     +89.5 ps
hold buffers of the tree stage          1,628        not run      1,789
global route wire                       140,359 um   not run      146,942 um
global route usage                      24.44%       not run      25.89%
global route overflow                   0            not run      0
setup after global route                met          not run      met
======================================  ===========  ===========  ===========

The strip is measured row by row, over 447 rows, from the core's west edge
to the first cell that is not a tap.

Spreading costs 4.7% of wire and 161 hold buffers (the endpoints that the
repair log lists are scan inputs) and gains nothing that the tile needs: the base has no
overflow and meets setup with margin. The congestion map was not drawn for
either; the usage figures are the global router's totals. The strip stays,
and the finding is recorded instead of a setting change.

Chain order
-----------

The four scan ports of each kind sit together in the middle of the east
edge (``flow/pfp_tile/pins.tcl``), while the committed stitch splits the
flops into four slabs from south to north, so the chains of the outer slabs
end 30 to 76 um from their ports. The trial ordered the chains around the
mean position of the ports instead: the flops are split by angle seen from
the ports into four equal wedges, and each chain runs out through one half
of its wedge in rings of eight rows and back through the other half, so
that both of its ends lie near the ports. The trial script was a copy of
``flow/common/scan_stitch.tcl`` with the chain order replaced, given as
``POST_GLOBAL_PLACE_TCL``; it is not committed. Chain lengths and end wires
were measured as Manhattan distances on the placed database.

=================================  ==================  ==================
figure                             base (slabs)        trial (wedges)
=================================  ==================  ==================
chain lengths                      881, 882, 882, 882  881, 882, 882, 882
scan-in end wires (um)             64.7, 32.9, 6.0,    8.6, 5.2, 5.8, 14.2
                                   30.3
scan-out end wires (um)            76.2, 8.8, 27.6,    10.5, 6.2, 10.3,
                                   56.6                14.1
flop-to-flop hops, all chains      5,021 um            4,799 um
HPWL after detailed placement      81,598 um           81,008 um
setup WNS at placement             +81.9 ps            +78.7 ps
hold buffers of the tree stage     1,628               1,671
=================================  ==================  ==================

The wedge order takes every chain end within 15 um of its port and
shortens the chains by 4%, at 43 more hold buffers. It is the intended fix
and stays open until a rebuild of both levels can carry it: the top's
stitch shares the script, and its ports and chains would need the same
measurement.
