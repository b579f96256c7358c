Top tree 3: where the tree stage spends its time
================================================

The tree stage took 55 minutes of the release rebuild ``top-route-19``,
54 of them in ``flow/pfp_top/post_cts.tcl`` after the tree builder's one
minute. We ran the stage again from that build's placement in two copies
of its build folder, on 4 threads, with a time stamp at each section and
the time of each timer command added up per section. Neither copy was
committed; the figures below are from their logs.

Thread count
------------

On 4 threads the stage and the global route after it gave exactly the
figures of the 12-thread build, so trials from placement on 4 threads can
be judged against the release build::

  tree stage hold repair: final | 0 | 1 | 0 | +0.3% | -80.420 | -1563.353 | u_sequencer.lookahead_opcode[2]$_DFF_P_/D
  global route:           994,826 um, 739 buffers in 628 nets
  repair after it:        setup -16.743 ps (TNS -84341.6 ps), hold -20.022 ps (TNS -203.377 ps)

Time by section
---------------

==============================  ======  =========================================
section                         s       most of it in
==============================  ======  =========================================
port budgets (SDC read)         146     port budgets' own arrival search
mean arrivals                   86      three passes over 5,886 registers
SRAM clock pins                 424     33 estimates, 2,129 full timing updates
tile clock pins                 184     mean arrivals again, 8 estimates
port and tap registers          1,581   38,841 full timing updates (1,330 s)
clock pin slew                  4
gated groups                    251     mean arrivals, 13 estimates
test clock balance              105     mean arrivals
chain order                     14
test mode net, test clocks      250     hold repair with the test clocks
==============================  ======  =========================================

Two things take the time. Each arrival that the stage reads first brings
the whole top's timing up to date with required times, although only the
clock arrivals are read. After a register moves to another tree net that
costs a full update, and the register section moves 156. And each mean
arrival of the three domains made its own pass over every register.

Change
------

``slow_arrival`` now updates arrivals only (``sta::find_timing_cmd 0``)
and ``register_means`` takes the three means from one pass, averaged as
the port budgets average them. Both change how often the timer works,
not what it computes. Run again from the same placement on 4 threads,
every line that the stage prints (212 lines: each SRAM, tile and register
move with its arrival, each gate and mux delay, the chain order) was the
same as before, and so were the tree stage's repair and the global route
with its repair to the last digit. The balancing took 21.5 minutes instead
of 46.8, and the stage 29 minutes instead of 54.

This leaves the issue of the stage's content open: its per-register
edits are unchanged.
