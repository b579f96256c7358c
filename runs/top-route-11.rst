Top route 11: fresh port budgets in the threshold stage, ECO slew at 30%
=======================================================================

Commit ``b935505`` changes the last two stages of ``top-route-10``, whose
routed database (before the ECO) it reuses, since nothing earlier changed:

- The threshold stage starts without constraints and reads the ``func``
  SDC once sign-off's parasitics are in, so that the port budgets count
  from the final top's mean clock arrival. It used to read the SDC that
  the flow wrote, whose reference registers the tree stage had chosen.
- A leaf buffer of a register clock pin over 65 ps at SS takes SLVT where
  timing allows.
- The ECO takes every net within 30% of the slew limit (224 ps) instead
  of 20%.

The ECO put 830 buffers halfway on slew nets (333 in ``top-route-10``),
138 hold buffers, 982 cells in all, and its routing ended with 0
violations. The threshold stage::

  Before: setup -40.3 ps (TNS -518.0 ps), hold -4.7 ps (TNS -24.0 ps), 53 slew violations
  Round 1, 389 cells swapped: setup 3.2 ps (TNS 0.0 ps), hold -4.7 ps (TNS -24.0 ps), 49 slew violations
  Clock leaves, round 4, 1 swapped: setup 3.2 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps), 49 slew violations
  Clock pin slew, 1 leaves over 65 ps, 1 to SLVT: setup 3.2 ps (TNS 0.0 ps), hold 5.0 ps (TNS 0.0 ps), 49 slew violations

Sign-off, whole run (``SIGNOFF FAIL``, 28 passed, drc, lvs, ir and
mutants among them)::

  FAIL  electrical   10 of 19 items passed, 227 s
        fail slew/func/SS: 49 pins over; worst u_tap2/gen_slot[3].slot_data[101]$_DFF_P_/SE 0.469 ns (at most 0.32), ...
  PASS  slack        69 of 69 items passed, 231 s
  FAIL  clocks       36 of 39 items passed, 333 s
        fail slew/func/TT: 62.507 ps (at most 60), u_tap3/tile_row_valid$_SDFF_PN0_/CLK; 1 of 5881 pins over

Slack passes in every mode: with the budgets read after the parasitics,
the stage and sign-off agree. The 49 slew pins are the scan enable inputs
of 52 tap registers, which an ECO buffer (``eco_slew_361``, BUFx4 in
SLVT) took over when the 30% target chose their net: one buffer now
drives 52 loads over 111 um. The clock pin of ``u_tap3/tile_row_valid``
stayed at 62.5 ps at TT although its leaf buffer went to SLVT, so its
slew is the wire's, not the driver's.

=====================  =====================  =====================
figure                 ``top-route-10``       this run
=====================  =====================  =====================
slew buffers (ECO)     333                    830
setup, sign-off        -9.4 ps                +3.2 ps
hold, sign-off         +5.0 ps                +0.9 ps
slew pins over 0.32    3                      49
clock pins over 60 ps  1 (62.3 ps)            1 (62.5 ps)
=====================  =====================  =====================

Commit ``d87ac97`` sets the ECO back to 20%, and ``top-route-12`` runs the
new threshold stage on ``top-route-10``'s ECO. Commit ``24f63f4`` takes
only nets of three loads or fewer within 30% and gives a register clock
pin over 65 ps at SS a buffer of its own (``top-route-13``, in the same
build area, which replaced this run's databases).
