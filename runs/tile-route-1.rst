Tile route 1: routed tile and its first whole sign-off run
==========================================================

The tile was taken from its placed database through the clock tree, global
and detailed routing, fill and GDS (``make tile-final``, 63 minutes on 8
threads, most of it in detailed routing), and its views were written from
the routed database with its SPEF, one corner a session (``make
tile-views``). The whole sign-off run then passed on the first attempt, and
a second run with ``--record`` wrote ``runs/signoff.csv``.

Clock tree and repair
---------------------

The tree is built with BUFx4, BUFx8 and BUFx12 in LVT, with the clock wires
estimated as M5. The flow's SDC is read again once the tree exists, so that
the port budgets count from the mean clock arrival, and timing repair runs
after that. Repair found no setup violation and 1,580 hold endpoints, all on
scan inputs::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 1580 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1628 hold buffers.

The global route had no overflow (M2 44.8%, M3 37.5%, M4 23.3% used), added
80 more hold buffers, and read +23.8 ps of setup slack. Detailed routing
ended with no violation.

Sign-off figures
----------------

``signoff run signoff/pfp_tile.toml`` on commit ``0d7a91f``::

  PASS  slack        45 of 45 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS pfp_tile: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

=======================================  ===================================
figure                                   value
=======================================  ===================================
setup, func, SS                          +33.4 ps (``tail_tree_used`` to ``F_next``)
hold, func, FF                           +8.4 ps (a scan input)
setup and hold, shift and capture        +5,522 ps and +8.4 ps
clock latency at SS, skew                214.6 ps, 26.2 ps
clock slew at TT                         33.5 ps (limit 60)
static IR drop at TT, workload           0.231% VDD, 0.221% VSS (share 0.4%)
power, workload at TT                    2.09 mW
die, core                                49.14 x 122.85 um, 46.98 x 120.69 um
cell area, utilization                   3,268 um2, 58.2% with taps
hold buffers                             1,708
Vt mix (instances in the netlist)        LVT 19,567, RVT 1,821, SLVT 91
DRC, router violations, antenna          0, 0, none (no rules in the kit)
coverage, mutants                        100% lines and branches, 30 of 30
=======================================  ===================================

Utilization rose from 53.7% at placement to 58.2%, mostly from the hold
buffers and the clock tree. The hold buffers are the price of the scan
chains at the functional clock: they sit between neighbouring flops of a
chain, whose clock-to-output is shorter than the hold time plus skew.

What was not run
----------------

Flat timing with the top, the shift simulation on the routed netlist and
the shift-load IR estimate were not run in this record. The tile's hold
slack of 8.4 ps leaves about 2 to 4 ps once flat timing's usual loss of 4
to 6 ps inside a block is taken.
