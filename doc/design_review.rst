==========================
Galaxite-PFP design review
==========================

Galaxite-PFP propagates Pauli frames for the 64 shots of a batch through
Clifford layers at 1.125 GHz, in a hardened shot tile placed eight times and a
top level. Before design work its plan was reviewed against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Only faults that could be shown with a failing case
were kept. The plan was then fixed, and the specification and the interface
specification describe the fixed design.

The table keeps the result. Rows R1 to R13 are the findings of the plan review,
and rows C1 to C5 the cases of a second review of the fixed plan. Each row
names the test or run that covers it and what that run gave. The runs are
recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run that covers it
     - Status
   * - R1
     - Word ``w`` is issued in cycle 1+w and accepted in cycle 7+w, so word 31
       is accepted in cycle 38. Waiting for it before the next boundary gives
       37 to 38 cycles a layer and a first word 12 to 13 cycles after the
       command. Not waiting lets a stall in cycle 35 drop words 29 to 31,
       whose replay reads the next layer's ``F_cur``, so shots 58 to 63 get
       wrong corrections.
     - high
     - An eight-entry credit FIFO in the pulse merge (the output register and
       seven entries), one entry more for each stage that placement adds. Readout words are issued only against
       credits, and the boundary waits only for the issue of word 31. Nothing
       is dropped or replayed.
     - Sustained run printing ``layer_cycles`` 32. Back-pressure run with
       ``corr_ready`` low for 1 to 10 cycles from every cycle of a layer,
       every word checked.
     - passed: sustained run gives ``layer_cycles`` 32, back-pressure run passes
   * - R2
     - With all control one stage ahead of the rows, group 0's products land
       in group 1, and word 0 of a later layer is read on the boundary edge
       with the previous frame. The group-31 bypass also fires on the wrong
       cycle.
     - medium
     - ``boundary`` and ``twirl_en`` lead the rows by one cycle, and
       ``row_valid``, ``row_group`` and the readout select travel with them.
     - Back-pressure run with back-to-back layers on random tableaux, word 0
       of the second layer and every word of the third checked.
     - passed in the back-pressure and workload runs
   * - R3
     - A generator that starts refilling only after the consuming edge writes
       ``T[127:124]`` on the next boundary edge. Qubits 62 and 63 then take a
       stale twirl in back-to-back layers.
     - medium
     - The refill starts on the consuming edge, so ``T`` is full one cycle
       before every boundary. An assertion in the lane checks it.
     - Batch start and two back-to-back layers with bits 124 to 127 checked
       against the model. The assertion is live in every run.
     - passed: bits 124 to 127 checked in every run, the lane assertion never fired
   * - R4
     - An LFSR stepped four bits a cycle (taps 32, 22, 2, 1) makes
       ``x16 ^ x11 ^ x1 ^ z0 ^ x0 = 0`` in every layer of every shot, so the
       twirl Paulis are not drawn independently.
     - medium
     - The output is a nonlinear function of four short LFSRs, with a linear
       complexity of 244 per stream, well above the 128 bits of a layer.
     - The model's twirl statistics: Berlekamp-Massey linear complexity, rank
       of the layer blocks and per-qubit Pauli frequencies.
     - passed: linear complexity 244 per stream and at every layer offset, rank 128 of 128, frequencies within bounds
   * - R5
     - The latency and throughput goals were judged only by a full sign-off
       run. Because CI runs the testbench alone, a lost cycle could land unseen.
     - medium
     - The testbench fails its run when ``layer_cycles`` is not 32 or
       ``first_word_latency`` is over 11.
     - A copy of the design with one extra readout stage must fail the
       testbench, shown once.
     - passed: the planted extra readout stage with no added FIFO entry fails the bench (sign-off faults check, ``tests/faults/extra_readout_stage.patch``)
   * - R6
     - A LAYER sent first after reset can never start and blocks the
       BATCH_START behind it. A BATCH_END with no batch open publishes
       uncleared frames. A LAYER right after a BATCH_END overwrites ``F_cur``
       during the snapshot copy.
     - medium
     - A batch-open state. Out-of-order commands are accepted at once, set
       ``ORDER`` and are dropped. A batch start waits for the snapshot copy.
     - Commands run with each case, the last one in every cycle of the copy,
       checking the error flag, the snapshot and the next batch.
     - passed in the commands run
   * - R7
     - With a plain two-flop reset synchronizer, ``cmd_ready`` stays high for
       three edges after ``rst_core_n`` falls, and three commands are accepted
       and lost. A register write can likewise be acknowledged and then
       erased. The windows are 2.7 ns, 6 ns and 12 ns in the three domains.
     - medium
     - Non-scan ``DFFASRHQNx1`` synchronizers, asserted at once, released
       after two edges and bypassed in test mode. The handshake outputs are
       gated by them.
     - Resets run dropping each reset alone and together at every cycle
       offset in live traffic, checking that no handshake completes from the
       first edge with the pin low. The sign-off crossing check on the reset
       scheme.
     - passed: the reset runs check every edge with a reset pin low
   * - R8
     - The head draws about 1.5 W/mm\ :sup:`2`. Scaled from the kit's notes,
       single-point bumps on the alternating 50 um grid give about 6% drop
       and sources over the pad footprint about 3%, against the 2.25% that
       the top then had at 1.25 times its load.
     - high (estimate)
     - Bumps modeled over their pads, M8 and M9 straps as wide as the cut
       rules allow, the split moved to 0.4% for the tile and 2.0% for the top,
       and an early grid estimate on the placed top.
     - Top IR estimate on the placed floorplan with the macro powers and
       estimated cell power, then the sign-off IR check at each level.
     - passed at sign-off: the top's drop on its routed database reads 1.73% (VDD) and 1.85% (VSS) with its workload against the 2.0% share, once the snapshot macros got their own M5 straps and the far row ends a strap pair each (``top-route-6``, build (c); 2.52% and 2.64% before); the shift load reads 0.62% and 1.74% (estimates); the tile passes its 0.4% share
   * - R9
     - The spine's trunk signals need about 42 um, not 30 um. The tile's logic
       needs 46 by 115 um at 54%, not 43 by 108 um, and the outline grows to
       about 140 by 720 um. The 10 um channel limit cannot hold for the spine,
       which would then have about 360 tracks, because a wire over a tile
       cannot reach the spine below M8.
     - medium
     - The spine is planned at about 42 um and sized from its track count,
       the tile from its first synthesis. The 10 um limit holds between
       neighbouring tiles of a column.
     - Tile synthesis and placement at 54%. Top global route with the tile
       abstracts, reading the spine's overflow. The floorplan check measuring
       every gap between tiles.
     - passed: tile placed at 53.7% and routed clean (``tile-route-1``), spine 42.2 um, gaps 4.06 um; the top's global route after its clock tree, with the routed tile's abstract, has no overflow (``top-cts-1``)
   * - R10
     - The 1,104 SRAM input pins each need about 34 ps more delay at FF, about
       three buffers a pin (3,300 cells, 241 um\ :sup:`2`). With the shift hold
       buffers this reaches about 12% of the top's cell area against the
       limit of 8%.
     - medium
     - The tableau banks are clocked about 60 ps early, since their read path
       has about 500 ps of slack, and the hold delay is added once on the
       shared write bus.
     - Top clock tree and hold repair, with the hold-buffer area script at
       each level.
     - passed on ``top-route-15`` (``make signoff``): 4,441 hold cells, 7.08% of the top's cell area; 3,876 cells and 6.30% on ``top-route-10``. Before that, 9,675 hold cells took 14.52% on ``top-route-4``, where the banks' clock pins hung up to 217 um from their own buffers and gated groups near the tree's root ran 50 to 100 ps early; the tree stage of commit ``49e75f4`` puts a buffer beside each SRAM clock pin and delays early clock gates, the ECO balances the gates again from its extraction (8.27%, ``top-route-6``), and the ECO's hold margin is 2 ps
   * - R11
     - A SystemVerilog package (``rtl/pfp_pkg.sv``) breaks the requirement that
       the RTL is Verilog that a plain Verilog reader accepts.
     - medium
     - ``SHOTS_PER_TILE`` is defined in a Verilog header that both levels
       include.
     - Icarus with ``-g2005`` and Yosys ``read_verilog`` without ``-sv`` read
       the whole RTL cleanly.
     - passed: Icarus with -g2005 and a Yosys read without -sv take the RTL, in CI
   * - R12
     - The boundary path (tap register, AND, seven XOR levels, twirl XOR)
       needs about 770 ps at SS in RVT, against about 710 ps left after the
       uncertainty and the input budget.
     - medium
     - The product arrays are mapped to LVT, and SLVT is used only on the
       worst endpoints within the 28% limit. Bits 124 to 127 of ``F_cur`` are
       held as two flops whose XOR is read, so the trees load a flop directly
       and the twirl XOR leaves the path.
     - Tile synthesis and placement at SS with scan, clock gates, OCV and
       uncertainty, the worst paths read and recorded.
     - passed at sign-off of the routed tile (``tile-route-1``): setup +33.4 ps at SS, 91 SLVT cells of 21,479 (0.4%). Across the hierarchy, flat timing of ``top-route-15`` meets setup into the tiles by 9.5 ps at SS; the top's sign-off reads the same row inputs through the tile's views, whose input checks are now timed with the derates and over the input slew (the earlier views passed ``top-route-9`` at +5.4 ps where flat timing read -62.0 ps)
   * - R13
     - The platform's models of both macros OR written data into the old
       word, so a tableau reload or a second snapshot reads wrong data. The
       snapshot model also has one clock and the wrong pins.
     - medium
     - The project writes its own models of both macros and names them for
       the sign-off command.
     - Register port run reloading a layer with new data. Snapshot run with
       two batches.
     - passed in the register and snapshot runs with the project's macro models
   * - C1
     - After a release, ``snap_avail`` stays high until the cleared full flag
       has come back from ``clk_core``. A reader that polls it right after its
       release takes the old flag for a new snapshot and reads while the next
       batch's copy writes, mixing two batches.
     - high
     - ``snap_avail`` falls on the release edge and rises again only after the
       synchronized flag has been seen low and then high. A release while it
       is low is ignored.
     - Snapshot run with a reader that polls ``snap_avail`` right after each
       release and checks every word it reads.
     - passed in the snapshots and reset-sweep runs
   * - C2
     - The asynchronously asserted synchronizer output drives synchronous
       resets directly. An assertion close to a clock edge then resets some
       flops of a register and not others, so the captured address of a
       tableau write can be partly cleared and the row written to the wrong
       place.
     - high
     - Two timed flops after the synchronizer give ``rst_sync_n``, which every
       synchronous reset uses. The asynchronous output only gates the port
       handshakes and accept strobes.
     - Resets run with a core reset at every cycle offset during tableau
       loads, the tableau read back afterwards. The sign-off crossing check.
     - fixed in the reset synchronizer; the reset runs pass
   * - C3
     - Capture pulses the four scan clocks together, but they arrive through
       separate pins and clock trees. Paths between them then have only the 8
       ps of hold uncertainty as margin.
     - medium
     - One scan clock pulses in each capture pattern and the other three stay
       low. Stuck-at coverage is kept, because a launching flop is set by
       shift.
     - Hold in capture mode at the fast corner in the sign-off timing check,
       and the pattern rule given to the chip team in the integration notes.
     - open: stated as a test rule; no capture pattern exists yet
   * - C4
     - A core reset between words 0 to 2 and word 3 of a row clears the
       staging. Word 3 then commits a row made of zeros and its own word and
       acknowledges it, so a corrupt row is used without any sign.
     - high
     - Each staged word has a valid bit. Word 3 commits only when words 0 to 2
       of the same row are valid, and otherwise writes nothing, sets
       ``ROW_INCOMPLETE`` and is acknowledged.
     - Register port run checking ``ROW_INCOMPLETE``. Resets run with a core
       reset during a row load and the row read back.
     - passed in the registers and resets runs
   * - C5
     - ``cmd_ready`` depended on the opcode in ``cmd_data``, so that unknown
       opcodes could be accepted at once. That path from input to output has
       888.8 - 27 - 400 - 400 = 61.8 ps.
     - medium
     - The host holds a command stable until it is accepted. A look-ahead
       register decodes it, and ``cmd_ready`` comes from flops only. At most
       one command is accepted every three cycles.
     - Commands run holding each command until accepted and checking when it
       is taken. The sign-off port budget check in ``func``.
     - passed: ``cmd_ready`` comes from flops; early sign-off times the port
