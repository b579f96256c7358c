Function 1: bench, mutants and early checks on a clean clone
============================================================

``make ci`` ran on a clean clone of commit ``64afd2e`` with an empty home
folder. The function checks gave::

  pfp_top   PASS lock, design, bench (13 of 13), mutants (2 of 2, 567 s)
  pfp_tile  PASS lock, design, bench (11 of 11), mutants (2 of 2, 329 s)
  figures: bench_layer_cycles=32 bench_first_word_latency=7

The bench's eight runs take 22 s of simulation together. The tile is tested
where it stands, through the top's bench, so every mutant of a tile module
runs in all eight instances.

Survivors
---------

Each survivor needs a better test; none is answered yet.

======  ==============================================================  ==========================================
level   mutant                                                          reading
======  ==============================================================  ==========================================
top     ``pfp_twirl_gen.v:31`` zero-field fix of LFSR D stuck on,       the bench uses too few seeds for shot 13's
        in ``u_tile1`` lane 6                                           load to meet a zero bit 21
top     ``pfp_clock_gate.v:9`` clock inverted at one twirl group gate   zero-delay simulation gives the same writes
top     ``pfp_clock_mux.v:10`` scan clock of pair 3 stuck at 1          the bench never runs with ``test_mode`` high
top     ``pfp_reg_port.v:98`` load condition of ``read_data`` inverted  the held read data does not change while
                                                                        ``reg_ack`` is high, so no legal sequence
                                                                        shows it
top     ``pfp_pulse_merge.v:48`` reset of ``tag_valid`` lost            the tags drain within the minimum reset
tile    ``pfp_tile.v:105`` ``clear`` lost from one F_cur group enable   F_cur is always overwritten at the first
                                                                        boundary, so its clear is never seen
======  ==============================================================  ==========================================

The last three are, by this reading, redundant under the specified protocol
and reset length; they stay listed as survivors.

Planted fault
-------------

``signoff run signoff/pfp_top.toml --only faults`` planted
``tests/faults/extra_readout_stage.patch`` (one more readout stage and no
added FIFO entry) and the bench failed on it, as the plan review's R5 asks::

  PASS  faults       1 of 1 items passed, 386 s

Other checks of that run
------------------------

Model tests (58), the vector check and the twirl statistics passed, and the
four-state reset check printed ``XCHECK PASS``. The flow part is recorded in
``tile-place-1.rst`` and ``top-place-1.rst``.
