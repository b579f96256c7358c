Function 2: tests for two survivors
===================================

Two survivors of ``function-1`` got better tests in the bench at commit
``835a00e``: a sweep of 67 short batches whose seeds make every LFSR field
of every shot zero at least once, and a capture run that sets ``test_mode``
and drives all four scan clocks from one waveform. With ``clk_scan3`` held
low in a scratch copy of the bench, the capture run failed exactly on pair
3's words (24 to 31) and snapshot shots (48 to 63).

``make ci-function-pfp_tile ci-function-pfp_top`` then gave::

  pfp_top   PASS bench (14 of 14, nine runs), mutants (2 of 2, 546 s)
            survivors 12, 95, 97
  pfp_tile  PASS bench (12 of 12), mutants (2 of 2, 308 s)
            survivor 91

================  ==========================================  =========
mutant            change                                      now
================  ==========================================  =========
top 3             zero-field fix of LFSR D forced on           caught
top 15            scan clock of pair 3 stuck at 1              caught
top 12            clock inverted at one twirl group gate       survives
top 95            load condition of the read-data register     survives
top 97            reset of the readout tags lost               survives
tile 91           clear lost from one F_cur group enable       survives
================  ==========================================  =========

The four that survive are read in ``function-1.rst``: three change nothing
under the specified protocol and reset length, and the inverted gate clock
writes the same values in a zero-delay simulation. They stay listed, with no
further test yet.
