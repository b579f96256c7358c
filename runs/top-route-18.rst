Top route 18: tap 3 held beside its pair, port registers hung twice
===================================================================

A trial from placement on a copy of ``top-route-17``'s build folder, with
two flow changes that were not committed. It was stopped in the repair
after global route, because it came out worse than ``top-route-17`` at the
same point.

Cause
-----

On ``top-route-17`` the 12 worst setup endpoints were row inputs of tile 7
from tap 3, and the last repeater before the pin drove 96 ps of wire. Tap
3's slot registers had spread over y = 23 to 218 um, while pair 3's tiles
stand at y = 6 to 129 um, because the rows come from the head in the north
and nothing holds the tap beside its pair. Taps 0 to 2 stayed within their
pairs.

The 29 command-port registers that failed port skew were 80 ps late at
SS. The tree stage had hung them from leaves that arrived near the mean on
its estimate (``clkbuf_leaf_26_clk_top_regs`` at 681.4 ps against a mean of
691.8 ps), but later moves in the same stage hung a leaf 112 um away from
that leaf's parent net and so delayed it. Timed again on the stage's
output, the same registers read 792 ps on the platform's RC and 771 ps on
sign-off's extraction, so the estimate was not the cause.

Changes tried
-------------

- Regions for the four taps, the spine beside each pair. Given to the
  global placer, its top-level placement did not converge (overflow 0.52
  to 0.60 after 2,100 iterations, against 0.194 at iteration 317 before).
  Created after global placement, the detailed placer kept every other
  cell out of them and failed on 3,142 cells (``DPL-0036``).
- Tap compression after global placement instead: the middle 96% of a
  tap's cells mapped into its pair's span, in order. Tap 3's 1,198 cells
  moved from 24.5 to 221.2 um into 24.5 to 128.8 um; the other taps moved
  1 to 4 cells.
- The tree stage's port and tap register moves repeated once after the
  clock gate balance.

Result
------

::

  tree stage, first pass:   Hung 344 port and tap registers ..., 43 leaves ..., 44 registers a buffer of their own
  tree stage, second pass:  Hung 14 port and tap registers ..., 7 leaves ..., 0 registers a buffer of their own
  repair after the tree:    final | ... |  -23.418 | ... | u_tile6/row_data[67]
  hold after the tree:      final | ... |  -50.028 | ... | u_pulse_merge.data_a[52]$_DFF_P_/SI
  global route repair:      0* | ... |  -89.484 | ... | 845 | u_pulse_merge.data_b[249]$_DFF_P_/D

=========================================  ================  ==============
figure                                     ``top-route-17``  this trial
=========================================  ================  ==============
setup after the tree's repair              +0.3 ps           -23.4 ps
hold after the tree's repair               -80.4 ps          -50.0 ps
setup entering global route repair         -113.5 ps         -89.5 ps
failing setup endpoints there              429               845
setup during that repair                   -16.7 ps (final)  -56.4 ps (stopped)
=========================================  ================  ==============

With tap 3 compressed, the tree builder gave its slot registers a tree 50
ps later than the pair's mean (450 registers reported "no earlier net
within 200 um"), so the rows left the tap late and the tiles' row inputs
failed at the tree stage. Moving the tap's cells changed the tree more
than it shortened the wires. Neither change was kept. The late
command-port registers were taken up by the ECO instead, on the routed
top's extraction (``top-route-19``).
