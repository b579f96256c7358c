Top route 5: early clock gates and SRAM clock pins in the tree stage
====================================================================

This build of the top starts again from its placed database (unchanged
since ``top-route-3``) with the tree stage of commit ``49e75f4``, which
answers the hold-cell causes read in ``top-route-4.rst``. The tile did not
change. It was built on 12 threads.

Changes
-------

- Early clock gates. Every clock gate whose registers arrive on average
  more than 25 ps ahead of their domain's mean gets delay buffers ahead of
  its clock pin, after the SRAM, tile and register moves::

    Clock gate u_head.gen_slot\[0\].u_gate.gate: 128 registers 59.4 ps ahead of the clk_core mean, 2 buffers on its clock pin
    Clock gate u_head.gen_slot\[2\].u_gate.gate: 128 registers 58.6 ps ahead of the clk_core mean, 2 buffers on its clock pin
    Clock gate u_head.gen_slot\[3\].u_gate.gate: 128 registers 25.7 ps ahead of the clk_core mean, 1 buffers on its clock pin
    Clock gate u_pulse_merge.gen_entry\[1\].u_gate.gate: 256 registers 53.8 ps ahead of the clk_core mean, 2 buffers on its clock pin
    Clock gate u_pulse_merge.gen_entry\[3\].u_gate.gate: 256 registers 47.8 ps ahead of the clk_core mean, 2 buffers on its clock pin
    Clock gate u_pulse_merge.gen_entry\[6\].u_gate.gate: 256 registers 50.6 ps ahead of the clk_core mean, 2 buffers on its clock pin
    Clock gate u_pulse_merge.u_gate_gather.gate: 254 registers 72.6 ps ahead of the clk_core mean, 3 buffers on its clock pin

  The core mean rose from 706 to 719 ps at SS (estimate).
- SRAM clock pins. Each gets a second BUFx12 beside it when its own buffer
  at the tree net is more than 30 um away, and the own buffer moves to an
  earlier tree net when the pin is still more than 15 ps late. With the
  second buffer alone, the estimate showed the tableau banks up to 53 ps
  and the snapshot write clocks up to 128 ps late, which the previous runs
  had hidden in the unbuffered wire; after the move every tableau bank is
  within 18 ps of its target (60 ps ahead of the mean) and both snapshot
  write clocks within 14 ps of the mean.
- Tile clock pins aim 35 ps after the tap mean less the tile's insertion
  delay (setup into tiles 6 and 7, ``top-route-4``).
- A register on a trunk net more than 80 um long gets a buffer of its own
  (``u_tap0/tile_seed[14]``, 91.6 ps of clock slew in ``top-route-4``).

Tree stage and global route
---------------------------

Hold cells, counted by the pin that each one delays (``hold<N>`` cells of
the database, followed forward)::

  stage                  top-route-3   top-route-5
  after the tree               6,877         3,556
  after global route           7,949         4,684

After the tree, the write data of the tableau banks takes none (868
before), the taps' data inputs 1,283 (2,125) and the output queue's data
inputs 250 (1,634). The register port's core-side registers still take
669, the test-mode holds between the domains' trees that are balanced at
SS only.

Global route had no overflow (1,012,574 um). Read with ``func.sdc`` alone
at SS and FF with global-route parasitics, hold is met at both corners
and no slew is over the limit; setup misses by 22.3 ps at 110 endpoints,
105 of them ``corr_ready`` into ``u_pulse_merge.out_data``. The rows into
tiles 6 and 7 pass. The rise of the core mean moves the port budgets,
which count from it, 13 ps later, and the 256 enables that ``corr_ready``
drives already missed by 14 ps in ``top-route-4``.

Detailed route and the ECO
--------------------------

Detailed routing ended with no violation after 50 minutes on 12 threads
(954,599 um). The routed database then held 4,684 hold cells, 341.5 of 4,475.9 um2 of
standard-cell area (7.63%, counted by name in the database, not yet by
``checks/hold_buffer_area.tcl``; ``top-route-4`` had 9,659). The ECO
stage of commit ``b2a6d1a`` read it with its own extraction::

  Before the ECO: setup -22.2 ps (TNS -175.8 ps), hold -40.7 ps (TNS -2352.4 ps), 61 slew and 0 capacitance violations
  ECO: 322 nets over the slew limit, 322 buffers halfway
  ECO: 0 registers behind input ports take 0 clock buffers

``corr_ready`` met setup once routed; the 20 setup misses were row inputs
of tiles 6 and 7, which the ECO repaired by sizing 42 cells (+3.1 ps in
its own view). Hold missed at 836 endpoints, as in ``top-route-4``
(-40.1 ps), where global route had read it as met. Its repair added 1,910
hold cells, 1,126 of them on the output queue's data inputs and 414 on the
taps', which brings the share to 10.34% (6,594 cells, 480.7 of
4,648.5 um2, ahead of the ECO's routing). The resizer's log reports one
buffer and a single ``final`` row for this repair, which does not match
the database; the log line is not a count to rely on. The routed database
was then read once more in a session of its own, with an extraction of the
same rules written and read for each corner. Mean clock arrival at SS::

  group                          top-route-4 (final)   top-route-5 (routed, before the ECO)
  u_head.gen_slot                        623                 653
  u_pulse_merge.gen_entry                646                 663
  u_pulse_merge.gather_even/odd      593 / 603           669 / 682
  u_pulse_merge.out_data                 698                 698
  u_tap0..3/gen_slot                 694 to 726          681 to 720

The delayed groups moved 17 to 79 ps later, but once routed they still
arrive 35 to 67 ps ahead of the registers they feed: the tree stage
balanced them on its placement estimate, which reads these gated branches
slower than the extraction does. The output queue's entries are 35 ps ahead
of ``out_data`` (125 hold misses into it at FF in ``func``), and the head's
slots 30 to 67 ps ahead of the taps of pairs 0 and 1 (143 misses).

The ECO stage of commit ``89d048f`` therefore balances the clock gates
again from its own extraction, ahead of its repairs: each gate whose
registers arrive more than 15 ps ahead of their domain's mean at SS gets a
BUFx4 ahead of its clock pin for each 15 ps. Tried in a session of its own
on this routed database (``func`` at FF, same extraction), it delayed 12
gates with 18 buffers::

  before: setup -22.2 ps, hold -40.7 ps, 335 hold endpoints, hold TNS -1966.8 ps
  after: setup -22.2 ps, hold -40.7 ps, 88 hold endpoints, hold TNS -654.5 ps

It has not yet run as part of the flow.

Not yet run
-----------

The flow's routing stage routed the ECO's database with no violation. Its
final stage, the GDS, the sign-off run and the own checks of this build
had not finished when this record was written, so the top's signed-off
figures remain those of ``top-route-4``.
