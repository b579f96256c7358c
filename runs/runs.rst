Runs
====

One row a run that decided something. Slack figures of placement runs are at
SS in functional mode with placement parasitics and ideal clocks, and
overflow is from a global route of the placed database. Runs that reach
sign-off give its worst setup slack at SS and hold slack at FF over every
mode, with extracted parasitics. Records are in the files named in the first
column.

=========================  ========  =============  =========  ======  =========  ========  =====  ===========
run                        commit    stage reached  WNS (ps)   TNS     hold       overflow  DRC    cell area
=========================  ========  =============  =========  ======  =========  ========  =====  ===========
``tile-synth-1``           16385af   synthesis      n/a        n/a     n/a        n/a       n/a    2,815 um2
``tile-place-1``           16385af   placement      +81.9      0       +9.4       not run   n/a    3,046 um2
``top-place-1`` (a)        11b7ac2   placement      -1031      -4859   n/a        not run   n/a    n/a
``top-place-1`` (b)        11b7ac2   placement      -71.5      -301.6  n/a        not run   n/a    n/a
``top-place-1`` (c)        4c8e9a9   placement      +27.1      0       +11.3      0         n/a    4,085 um2
``function-1``             64afd2e   bench          n/a        n/a     n/a        n/a       n/a    n/a
``function-2``             835a00e   bench          n/a        n/a     n/a        n/a       n/a    n/a
``tile-route-1``           0d7a91f   sign-off PASS  +33.4      0       +8.4       0         0      3,268 um2
``top-cts-1``              cba823d   clock tree     -260.6     n/a     met (b)    0         n/a    n/a
``top-cts-2`` (d)          517085c   global route   -87.0      -17548  met (b)    0         n/a    n/a
``top-route-1`` (e)        2190a7a   sign-off FAIL  -55.4      -905    -771.3     0         0      4,819 um2
``top-route-2a`` (f)       5827c1c   sign-off FAIL  -59.4      -1564   -36.8      0         0      4,424 um2
``top-route-2b`` (f)       970cf9a   sign-off FAIL  -51.4      -2812   -45.7      0         0      4,462 um2
``top-route-3`` (g)        47d88f1   sign-off FAIL  -20.9      -227    -0.45      0         0      4,797 um2
``top-route-4`` (g)        c5beea5   sign-off FAIL  -36.7      -1243   +0.34      0         0      4,878 um2
``top-route-5`` (h)        49e75f4   detail route   -22.2      -176    -40.7      0         0      4,476 um2
``top-route-6a`` (i)       3e29757   sign-off part  -126.3     -16630  -4.2       0         n/a    4,567 um2
``top-route-6b`` (j)       7fa6d98   sign-off FAIL  -26.3      -118    -18.3      0         0      4,547 um2
``top-route-6c`` (j)       15732bf   sign-off FAIL  -26.3      -118    -18.3      0         0      4,547 um2
``top-route-7`` (k)        9ea6efd   sign-off PASS  +5.4       0       +7.0       0         0      4,547 um2
``top-route-8`` (l)        edb830a   sign-off part  +2.4       0       +1.9       0         0      4,520 um2
``top-route-9`` (k)        dc48507   sign-off PASS  +5.4       0       +6.3       0         0      4,547 um2
``top-route-10`` (m)       f92bc53   sign-off FAIL  -9.4       -113    +5.0       0         0      4,497 um2
``top-route-11`` (n)       b935505   sign-off FAIL  +3.2       0       +0.9       0         0      4,548 um2
``top-route-12`` (n)       d87ac97   sign-off FAIL  +5.1       0       +2.6       0         0      4,497 um2
``top-route-13`` (o)       24f63f4   sign-off FAIL  +2.6       0       -4.3       0         0      4,546 um2
``top-route-14`` (p)       84170cd   sign-off FAIL  +5.2       0       -13.7      0         0      4,587 um2
``top-route-15`` (q)       78a0841   sign-off FAIL  -2.9       -5      -4.0       0         0      4,594 um2
``function-3``             376a6b8   bench          n/a        n/a     n/a        n/a       n/a    n/a
``top-rc-1`` (r)           fec2b71   estimate       -50.8      n/a     -12.2      n/a       n/a    n/a
``ir-1`` (s)               777f883   IR table       n/a        n/a     n/a        n/a       n/a    n/a
``top-route-16`` (t)       777f883   global route   -191.5     -83702  met (b)    0         n/a    n/a
``top-route-17`` (u)       1c301f2   sign-off FAIL  -32.2      -160    -26.1      0         0      4,700 um2
``top-route-18`` (v)       ef574f5   global route   -56.4      n/a     -50.0 (b)  0         n/a    n/a
``tile-place-2`` (w)       91cee09   global route   +89.5      0       met (b)    0         n/a    n/a
``top-route-19`` (x)       9eb4e31   sign-off FAIL  -12.6      -31     -18.9      0         0      4,749 um2
``top-cts-3`` (y)          cbcfa4b   global route   -16.7      -84342  -20.0      0         n/a    n/a
``top-route-20`` (z)       8181a5c   sign-off OPEN  +5.1       0       -18.1      0         0      4,663 um2
=========================  ========  =============  =========  ======  =========  ========  =====  ===========

The top's cell area leaves out the 18 macros. (b) hold as repaired by the
flow, with placement parasitics; overflow of ``top-cts-1`` is from the global
route that followed. (d) setup of ``top-cts-2`` in a session with
``func.sdc`` alone at SS and global-route parasitics. Runs (a) and (b) of the top
differ from (c) only in the top's SDC and synthesis settings, which are
described in ``top-place-1.rst``. (e) hold of ``top-route-1`` is in ``shift`` at FF, where the
tiles' scan inputs count from an ideal clock; ``func`` misses hold at FF by
37.5 ps. The clean CI run of commit ``940b4ef`` gave
the same figures as ``tile-place-1`` and ``top-place-1`` (c).
(f) hold of ``top-route-2a`` and ``2b`` is in ``func`` at FF; in ``shift`` the tiles' scan
inputs still count from an ideal clock and miss by about 1.1 ns. Both are
recorded in ``top-route-2.rst``, as builds (a) and (b); (b) is (a) from its
tree stage on, with two changes.
(g) the top after its ECO stage, in the flow variant ``eco``; hold is the
worst of every mode at FF (in ``top-route-3`` one endpoint, the same path
in each mode). The
ECO itself is recorded in ``top-route-3.rst`` with its first version,
whose in-session routing left shorts. ``top-route-4`` is the second
version of the ECO on the same routed top.
(h) the routed database before its ECO, read by the ECO stage's own
extraction with the flow's constraints (``func`` and the test clocks); the
ECO's routing and the build's sign-off had not finished when it was
recorded.
(i) the ECO of commit ``3e29757`` on the routed database of ``top-route-5``,
judged by the sign-off checks of slack, clocks, electrical and ir only.
(j) the top rebuilt from its floorplan with the grid of commit ``3e29757``
and the ECO of commit ``7fa6d98``, and build (c) with the ECO of commit
``15732bf``, whose sign-off passes 28 checks and fails slack and
electrical.
(k) build (c) of ``top-route-6`` with the threshold stage of commit
``9ea6efd`` on its final database, in the flow variant ``vt``; no cell
moved and no wire changed. ``top-route-9`` is the same with the extended
stage of commit ``dc48507``.
(l) the ECO with a 2 ps hold margin on the routed database of
``top-route-6`` and the threshold stage in four versions, judged by the
sign-off checks of slack, clocks and electrical only (failed on one slew
pin, 0.3206 ns); figures are of the third version.
(m) the top rebuilt from synthesis against the tile's views with input
checks timed again (commit ``f92bc53``), with the ECO's 2 ps hold margin
and the threshold stage; its setup miss is one port path, and the old
views had read the row inputs about 60 ps faster than flat timing.
(n) the threshold stage reading the ``func`` SDC after sign-off's
parasitics: ``top-route-11`` with the ECO at 30% of the slew limit on
``top-route-10``'s routed database (49 slew pins), ``top-route-12`` on
``top-route-10``'s ECO (3 slew pins and one clock pin 0.18 ps over).
(o) the ECO with a 30% slew target for nets of three loads or fewer and a
clock buffer for a far register, on ``top-route-10``'s routed database,
and the threshold stage of ``top-route-12``; hold misses on one scan step.
(p) ``make signoff`` from a fresh build folder: the tile's views with
derated output arcs, the top rebuilt from synthesis, and an ECO that reads
the flow SDC; the ECO left out the tree stage's test clocks (hold misses
on test-mode port paths) and gave a 52-load scan enable net a BUFx4 (48
slew pins).
(q) the ECO with the tree stage's test clocks and a BUFx12f for nets of
more than three loads, on ``top-route-14``'s routed database, by ``make
signoff``; the scan enable net's slew is the wire's (40 pins).
(r) the global-route estimate of ``top-route-15``'s routed top with the
fitted layer capacitances, against its extraction (setup -52.3 ps, hold
-22.4 ps).
(s) both loads of ``top-route-15`` at both levels; the sums at 1.25 times
the higher load are 2.233% VDD and 2.378% VSS (estimates).
(t) stopped in detailed route; setup and its TNS as the repair after global
route left them (23 endpoints, all tile inputs from taps 2 and 3).
(u) ``make signoff`` from a fresh build folder, with the supply pins of the
test control trees connected by the threshold stage of ``f26643e`` run
again on the same ECO; 27 checks pass.
(v) a trial from placement on ``top-route-17``'s build folder with tap 3
compressed into its pair's span and the tree stage's register moves
repeated, neither committed; stopped in the repair after global route,
whose setup it shows.
(w) two trials on the tile's floorplan of ``top-route-19``, not committed:
a placement target density of 0.56 against the platform's 0.60, which
fills the empty west strip for 4.7% more wire and 161 more hold buffers
(the row's figures, setup at placement), and a chain order around the scan
ports, which takes every chain end within 15 um of its port.
(x) the release build: ``make -j2 signoff`` from a fresh build folder on a
clean clone, begun at ``91cee09`` and finished in a second session at
``9eb4e31`` with the stages up to the ECO's script kept by their content
stamps. The top's ``routing`` check was stopped by the kernel's
out-of-memory killer beside a second sign-off run (with ``--release``), whose
``routing`` passed on the same layout; ``record`` failed on the old figures.
(y) the tree stage from ``top-route-19``'s placement on 4 threads, twice,
in copies of its build folder at ``cbcfa4b``: as committed and with faster
arrival updates (not committed then); both repeat the release build's
figures to global route.
(z) ``make signoff`` from a fresh build folder on a clean clone with the
register reset rule of ``22a9c4f``: the tile's stages at ``525c2e4``, the
top's at ``5dd91ef``, the sign-off runs at ``8181a5c``; hold misses only in
the test modes at FF, on a path that the ECO's clock gate balance made.