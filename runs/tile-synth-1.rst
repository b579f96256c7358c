Tile synthesis 1: first cell count
==================================

The first synthesis of ``pfp_tile`` at the planned ``SHOTS_PER_TILE`` of 8
(ORFS synthesis, ASAP7 SS libraries, LVT only, ``SYNTH_ARGS = -noabc``, no
adder map, flops kept off ``DFFHQx4``) gave these counts, from the flow's
``synth_stat.txt``:

==========================  ==========
item                        value
==========================  ==========
cells                       20,516
cell area                   2,815.1 um2
flops (``DFFHQNx1``)        3,527
clock gates (``ICGx1``)     105
sequential share of area    36.5%
==========================  ==========

A second count with seven lanes, by a plain Yosys synthesis against the RVT
SS libraries, gave 14,940 cells against 16,788 for eight lanes in the same
script, so seven lanes would put the flow's count near 18,300.

Decision
--------

Eight lanes come nearest the specification's figure of about 21,000 cells a
tile, so ``SHOTS_PER_TILE`` stays at 8 and the batch is 64 shots. The tile
floorplan is sized from this area at 54% utilization.

What was not checked
--------------------

The seven-lane figure is scaled from the plain Yosys run and was not taken
through the flow.
