Release 1.0
===========

Release 1.0 is the commit tagged ``v1.0``. It is not signed off: the tile
passes its whole sign-off run, and the top misses setup, hold and port
skew by the figures below.

Release build
-------------

The release build is ``top-route-19``: ``make -j2 signoff`` on a clean
clone, in a build folder that started empty, with the thread counts that
the Makefile pins. It began at ``91cee09`` and outlasted its session in the
ECO's routing. The next session ran ``make -j2 signoff`` again in the same
clone at ``ee9c2f7`` and at ``9eb4e31``, which fixed the threshold stage's
lookup of an output port. Every stage is stamped by the content of its
inputs, and no commit in between changed a stage ahead of the threshold
stage, so the earlier stages were kept. From ``9eb4e31`` to the tag only
documents, run records and ``runs/signoff.csv`` changed.

Verdicts
--------

Both levels were judged twice on the release build: by ``make signoff``
and by ``signoff run --release``, each with its own output folder.

=========  ===========================================  ===========================================
level      ``make signoff``                             ``signoff run --release``
=========  ===========================================  ===========================================
pfp_tile   SIGNOFF PASS, 27 passed                      SIGNOFF PASS, 27 passed
pfp_top    SIGNOFF FAIL, 26 passed; failed: routing,    SIGNOFF FAIL, 27 passed; failed: slack,
           record; open: slack, clocks                  clocks, record
=========  ===========================================  ===========================================

In both runs ``lock`` reads not applicable, because the clean clone's
folder has no locked limits beside it. ``signoff lock`` in the project's
own checkout passes.

The top's ``routing`` item in ``make signoff`` ended with ``openroad
exited with -9``. The kernel's out-of-memory killer had stopped a 9.3 GB
router check while the ``--release`` run judged the same layout beside it.
The ``--release`` run passed ``routing`` (6 of 6 items). ``record``
failed because ``runs/signoff.csv`` still held the figures of
``top-route-17``::

  fail setup_slack_ns: -0.012639, recorded as -0.032225 (within 0.0178)

The top's sign-off misses, which ``signoff/pending`` lists::

  fail setup/func/SS: -0.012639 ns, u_tap3/gen_slot[2].slot_data[78]$_DFF_P_/QN to u_tile7/row_data[314]; 6 of 17516 endpoints miss
  fail hold/func/SS: -0.007387 ns, u_tableau_store.gen_bank[2].u_bank.u_ram/rd_out[5] to u_tableau_store.access_read_data[5]$_DFFE_PP_/D; 8 endpoints
  fail hold/func/TT: -0.001351 ns, u_sequencer.issue_word_shot[2]$_SDFF_PN0_/QN to u_pulse_merge.tag_shot[2]$_SDFF_PN0_/D; 4 endpoints
  fail hold/func/FF: -0.007468 ns, u_sequencer.fill_left[2]$_SDFFE_PP0P_/QN to u_sequencer.ready$_SDFF_PN0_/SI; 27 endpoints
  fail hold/shift/FF: -0.018868 ns, cmd_valid to u_sequencer.command_action[0]$_DFFE_PP_/D; 36 endpoints (capture alike)
  fail port_skew/func/SS/clk_core: 0.10097 ns (at most 0.04444), u_pulse_merge.valid_a$_SDFF_PN0_/CLK at 0.7956, mean 0.6947; 28 of 543 port registers over

Own checks
----------

On the release build, from ``make signoff``:

- passed: SLVT share (tile 0.42%, top 3.26% of cells), hold-buffer area
  (tile 3.81%, top 6.13% of cell area), the tile's and the top's floorplan
  checks (53.70% tile utilization, 4.06 um gaps), the four-state reset
  check (``XCHECK PASS``), the mutant proofs (``MUTANT PROOFS PASS``), the
  chain descriptions (tile 4 chains of 3,527 scan cells, top 39 chains of
  34,094, no chain across a phase), the tile's shift simulation (``SHIFT
  PASS: 4 chains, 3597 bits checked at scan_out``) and its capture
  simulation of each scan clock alone;
- built and read back: the views of both levels (GDS, LEF, Liberty at SS
  and FF, netlist, SPEF per corner, SDC per mode) and the top's LEF pin
  order against the integration notes;
- failed: flat timing, on the paths that sign-off reports (setup -8.03 ps
  at SS into tile 7, hold -19.13 ps at FF in the test modes from
  ``cmd_valid``), and the phase-boundary hold, whose boundary paths all
  hold (worst +6.9 ps at FF) but which the top's -18.9 ps bounds;
- not finished when the release was tagged: the top's shift and capture
  simulations, which ran on one core each for over two hours beside the
  sign-off runs, and so the IR table of both loads, which reads the shift
  simulation's activity. Their last complete results are those of
  ``top-route-17`` (the same checks passed there).

What stays open
---------------

- The top's setup, hold and port skew above. Three well-founded
  attempts have missed them (``top-route-15``, ``top-route-17``,
  ``top-route-19``), each by a few to some tens of picoseconds, and the
  cause lies in the ECO: its new buffers are timed on wire loads and come
  out later once routed. Release 1.0 therefore goes out from the best
  routed database so far, this one, not signed off.
- The tree stage's per-register edits, the balance of the test-mode trees
  at FF, routing only the nets that the ECO changed, and the tile's chain
  order, as the README lists them.
- The rebuild takes more than one working session (about 7 hours of
  stages), so the release build ran over two sessions from one build
  folder.
