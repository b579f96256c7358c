Function 3: snapshot port in a core reset, and proofs for the top survivors
===========================================================================

The core reset now has a synchronizer of its own on ``clk_rd``, so that
``snap_avail`` falls as soon as ``rst_core_n`` falls and the snapshot port
takes no read and no release from that edge (interface specification,
section Resets, Core reset). Before it, the port went on for up to six
``clk_rd`` edges, until the cleared full flag had crossed. The bench's reset
sweep gets a test of this rule, and the three mutants that survive at the
top are each proved to change no output under the specified protocol.

Bench
-----

The reset sweep adds 128 passes. Each pass ends a batch of one or two
layers, so that each snapshot differs from the one before, and waits for
``snap_avail``. It reads one shot at the last ``clk_rd`` edge before the pin
falls, drops ``rst_core_n`` at one of eight phases of the ``clk_rd`` period
and holds it for the minimum of eight core edges. At edge k after the fall
(k from 1 to 8) it tries a read, or in a separate pass a release, and it
tries the same again in the first ``clk_rd`` cycle after the pin rises.
The bench fails when:

- ``snap_avail`` is high at a ``clk_rd`` edge with ``rst_core_n`` low, or a
  read or release at edge k is taken
- ``snap_rd_valid`` comes for a read issued at or after the fall
- the read before the fall is not taken, or does not return the old
  snapshot's data
- STATUS is not zero after the reset (release passes)
- ``snap_avail`` rises at any time between a core reset and the next
  BATCH_END, or the next BATCH_END is not accepted, or its snapshot does not
  come out with the new data (checked by the read before the fall of the
  next pass, and by a last batch read whole)

The first and the last of these checks hold in every run, not only in the
new passes. The rise after a discard was let through for 20 ns before, and
it now fails at once.

``signoff run signoff/pfp_top.toml --only design,bench`` on the current RTL::

  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        14 of 14 items passed, 82 s
  figures: bench_layer_cycles=32 bench_first_word_latency=7

=======================  ============  ======================
run                      before        after
=======================  ============  ======================
bench, wall time         64 s          82 s (machine shared)
simulation, nine runs    10.9 s        14.1 s
``test=reset_sweep``     27 us, 1.3 s  51 us, 3.5 s
=======================  ============  ======================

"Before" is the same command on the same RTL with the previous bench.

Failure on the previous RTL
---------------------------

The same bench against ``rtl/pfp_snapshot.v`` and ``rtl/pfp_top.v`` of
commit ``8fbd95b`` (a copy of the configuration whose design file names
those two files) fails two runs::

  FAIL  bench        12 of 14 items passed, 81 s
        fail run/test=resets: BENCH FAIL at 6796.371 ns: snap_avail high at an edge with rst_core_n low
        fail run/test=reset_sweep: BENCH FAIL at 22130.371 ns: snap_avail rose for a snapshot that a core reset discarded

``test=resets`` fails at four edges in a row, the old window in which the
cleared full flag had not yet crossed. In
``test=reset_sweep`` the earlier sections fail on the stricter rise check,
and the new passes fail from the first one on, until the bench stops at 200
failures::

  BENCH FAIL at 24642.371 ns: snap_avail high at an edge with rst_core_n low
  BENCH FAIL at 24642.371 ns: a read at edge 1 after rst_core_n fell was taken
  BENCH FAIL at 24648.371 ns: a read at edge 4 after rst_core_n fell was taken
  BENCH FAIL at 24820.371 ns: a release at edge 1 after rst_core_n fell was taken
  BENCH FAIL at 25012.371 ns: a read at edge 2 after rst_core_n fell was taken
  BENCH FAIL at 25160.371 ns: a release at edge 2 after rst_core_n fell was taken
  BENCH FAIL at 25384.371 ns: a read at edge 3 after rst_core_n fell was taken

In the first pass, edge 4 is the first ``clk_rd`` edge after the reset,
and the old port still took a read of the discarded snapshot there.

Mutants
-------

``signoff run signoff/pfp_top.toml --only bench,mutants`` on the new bench
and the current RTL, which also carries the correction output stage with
two output registers::

  PASS  mutants      2 of 2 items passed, 410 s
  all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The draw of the first twelve mutants moved with the new output stage (a
``valid_a`` mutant is now number 0), and the survivors kept their numbers.

=====================================================================  ==========  ==========  ================
mutant                                                                 before      after       now
=====================================================================  ==========  ==========  ================
12: clock inverted at pin CLK of ``u_tile1.band[14].twirl_gate.gate``  survives    survives    proved equivalent
95: ``answer`` inverted as the load condition of ``read_data``         survives    survives    proved equivalent
97: reset of ``tag_valid`` lost (``rst_sync_n`` stuck at 1)            survives    survives    proved equivalent
=====================================================================  ==========  ==========  ================

"Before" is sign-off's output of the last full run (``top-route-15``).

No test at the ports can catch these, so each is shown by a proof in
``tests/mutants/`` (``tests/mutants/run.sh``, SymbiYosys) that compares the
design with the mutant on the same inputs:

- 95 (PDR, 94 s): with both reset pins held for their minimum length,
  at least four core edges in a register clock period and the host, core
  and clocks otherwise free, ``reg_ack`` and the core request are equal and
  ``reg_rdata`` is equal while ``reg_ack`` is high. The mutant tracks the
  core's read data at every other edge, and that data does not change from
  the edge before the answer until ``reg_ack`` falls.
- 97 (k-induction, 51 s): with the timed reset low for at least eight
  edges, every output of the pulse merge is equal whenever it is valid. The
  tags drain in the first six edges of a reset, and the words that they
  load then are overwritten before use.
- 12 (k-induction over half clock periods, 16 min): under the tile's rule
  that T is full at every boundary with the twirl, ``rdo_data`` of the whole
  tile is equal. The mutant loads twirl group 14 at the falling edge before
  the design does, with the same bits, and no boundary reads the group in
  that half cycle. The proof is on ``pfp_tile``, so it holds for the
  instance ``u_tile1``.

``tests/mutants/run.sh`` on the current RTL (19 minutes)::

  MUTANT PROOF PASS reg_port_read_data
  MUTANT PROOF PASS pulse_merge_tag_valid
  MUTANT PROOF PASS tile_twirl_gate_clock
  MUTANT PROOFS PASS

Each proof was seen to fail on a bad input. With the read data XORed with
a term that is high at the answer, the register port proof gives a
counterexample at step 152. With the tags set instead of cleared in reset,
the pulse merge proof fails at step 3. With the clock inverted at the gate
of twirl group 0, which a boundary refills at the edge that reads it, the
tile proof fails at step 1.

The bench does not change for these three. Sign-off still counts them as
survivors, since its own analysis does not decide them within its minute;
its bars pass with them (29 of 30 and 18 of 20).

What was not run
----------------

- The bench ran on RTL only. Gate-level simulation, coverage and the tile's
  mutants were not run.
- The new passes reset the core alone. Resets of the other domains at the
  same time are covered only by the sweep's existing all-resets cases.
- No make target runs the proofs yet, so CI does not run them.
- The tile proof starts both tiles from one state and does not cover scan
  shift (``scan_en`` low). The pulse merge proof stands in for the
  sequencer with the reset behaviour of its issue flops.
