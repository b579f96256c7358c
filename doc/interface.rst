====================================
Galaxite-PFP interface specification
====================================

``pfp_top`` has four functional interfaces. The host sends layer commands on
``cmd_``, the block sends pulse corrections to the waveform sequencer on
``corr_``, the readout processor reads final frames on ``snap_``, and the
register bus loads tableaux and reads status on ``reg_``. The shot tile
``pfp_tile`` is a hard macro inside the top, and its ports are given here as
well, because both levels are verified against them.

S is ``SHOTS_PER_TILE`` (8), a batch holds 8S shots and a layer produces
W = 4S correction words. Every transfer happens at a rising edge of the port's
clock with the signals present before it. "Edge E+n" is the n-th rising edge
after edge E of the same clock.


Ports
=====

Top ports
---------

The budget is the external delay at the pin, counted from the mean clock
arrival at the port registers. For an input it is the time after the clock
edge at which the signal arrives, and for an output the time that the signal
needs outside before the next edge. No other port name starts with ``cmd_``,
``corr_``, ``snap_`` or ``reg_``, because the budgets are matched on these
prefixes.

=====================  ===  ======  ===============  ========  ==========================================
Port                   Dir  Width   Clock            Budget    Description
=====================  ===  ======  ===============  ========  ==========================================
``clk_core``           in   1                                  core clock
``clk_rd``             in   1                                  readout clock
``clk_reg``            in   1                                  register port clock
``rst_core_n``         in   1       asynchronous               core domain reset, active low
``rst_rd_n``           in   1       asynchronous               readout domain reset, active low
``rst_reg_n``          in   1       asynchronous               register port reset, active low
``cmd_valid``          in   1       ``clk_core``     400 ps    command present
``cmd_data``           in   32      ``clk_core``     400 ps    command word
``cmd_ready``          out  1       ``clk_core``     400 ps    block takes the command
``corr_valid``         out  1       ``clk_core``     355 ps    correction word present
``corr_data``          out  256     ``clk_core``     355 ps    correction word for two shots
``corr_ready``         in   1       ``clk_core``     355 ps    waveform sequencer takes the word
``snap_rd_en``         in   1       ``clk_rd``       900 ps    snapshot read request
``snap_addr``          in   6       ``clk_rd``       900 ps    shot index to read
``snap_release``       in   1       ``clk_rd``       900 ps    reader has finished with the snapshot
``snap_rd_valid``      out  1       ``clk_rd``       1,000 ps  read data present
``snap_x``             out  64      ``clk_rd``       1,000 ps  final x frame of the shot
``snap_z``             out  64      ``clk_rd``       1,000 ps  final z frame of the shot
``snap_avail``         out  1       ``clk_rd``       1,000 ps  a complete snapshot can be read
``reg_req``            in   1       ``clk_reg``      2,200 ps  request level
``reg_we``             in   1       ``clk_reg``      2,200 ps  1 for a write
``reg_addr``           in   14      ``clk_reg``      2,200 ps  word address
``reg_wdata``          in   32      ``clk_reg``      2,200 ps  write data
``reg_ack``            out  1       ``clk_reg``      2,200 ps  acknowledge level
``reg_rdata``          out  32      ``clk_reg``      2,200 ps  read data, valid while ``reg_ack`` is high
``test_mode``          in   1       static                     1 in shift and capture
``scan_en``            in   1       static per mode            1 in shift
``clk_scan<p>``        in   1 each                             scan clocks, ``p`` from 0 to 3, test modes only
``scan_in``            in   39      ``clk_scan<p>``            chain inputs
``scan_out``           out  39      ``clk_scan<p>``            chain outputs, numbered as ``scan_in``
=====================  ===  ======  ===============  ========  ==========================================

Bits 0 to 31 of ``scan_in`` and ``scan_out`` are the tile chains (tile ``t``,
chain ``c`` is bit ``4t+c``) and bits 32 to 38 the top chains. A tile chain
shifts on the scan clock of its pair (tile ``t`` is in pair ``t/2``), and the
top chains shift on ``clk_scan0``. Each tile chain starts in a head flop at
the top, so it is one flop longer than the tile's own chain. The specification's limits give no budget
for the test ports, and the shift constraints set their delays. ``scan_out``
is tied low in the RTL and driven once scan is inserted.

The data outputs ``corr_data``, ``snap_x``, ``snap_z`` and ``reg_rdata`` have
no reset. They are unknown until their first transfer, and their valid or
acknowledge signal tells when they can be used.

Tile ports
----------

The tile's ports are listed in the order in which the RTL declares them. In
``func`` the tile's clock is ``clk_core``. Each input comes straight from a top
flop and ``rdo_data`` straight from a tile flop. The budgets hold in ``func``,
and the scan ports are timed in shift on the pair's scan clock.

===============  ===  =====  ===============  ======  ===========================================================
Port             Dir  Width  Clock            Budget  Description
===============  ===  =====  ===============  ======  ===========================================================
``clk``          in   1                               ``clk_core`` in ``func``, ``clk_scan<p>`` in the test modes
``rst_n``        in   1      ``clk``          150 ps  synchronous reset, active low, from the tap register
``row_data``     in   512    ``clk``          150 ps  four rows, bit ``4b+j`` is bit ``b`` of slot ``j``
``row_valid``    in   1      ``clk``          150 ps  ``row_data`` holds a row group
``row_group``    in   5      ``clk``          150 ps  row group index ``g``
``boundary``     in   1      ``clk``          150 ps  apply a boundary at this edge
``twirl_en``     in   1      ``clk``          150 ps  the boundary adds the twirl
``batch_start``  in   1      ``clk``          150 ps  clear the frames and load the generators
``seed``         in   32     ``clk``          150 ps  batch seed, read with ``batch_start``
``tile_id``      in   3      tied                     ``2*p + side``, tied at the top
``rdo_lane``     in   3      ``clk``          150 ps  lane to read out
``rdo_en``       in   1      ``clk``          150 ps  read out ``rdo_lane`` at this edge
``rdo_data``     out  128    ``clk``          450 ps  ``F_cur`` of the selected lane, zero when not selected
``scan_en``      in   1      static per mode          1 in shift
``scan_in``      in   4      ``clk``                  chain inputs
``scan_out``     out  4      ``clk``                  chain outputs, tied low in the RTL until scan insertion
===============  ===  =====  ===============  ======  ===========================================================

Tile ``(p, side)`` has pair ``p`` from 0 to 3 (north to south) and side 0 for
the left column (even shots) or 1 for the right column (odd shots). Lane ``l``
(0 to S-1) of that tile holds shot ``2*(p*S + l) + side``. Slot ``j`` of row
group ``g`` is row ``4g+j``.


Frame arithmetic
================

A frame is 128 bits in qubit-major order. Bit ``2q`` is ``x_q`` and bit
``2q+1`` is ``z_q``, for qubit ``q`` from 0 to 63. A tableau layer ``L`` holds
128 rows of 128 bits, and row ``r`` produces bit ``r`` of the next frame:

::

    F_next[r] = parity(row_r & F_cur)

The three commands act on all shots of the batch:

- Batch start sets ``F_cur`` and ``F_next`` to zero, loads the generator from
  the seed and the shot index, and fills ``T``.
- A layer command with layer ``L`` first applies a boundary
  ``F_cur <= F_next ^ T`` and refills ``T``. The layer's corrections are this
  ``F_cur``, and then ``F_next <= M_L * F_cur``.
- Batch end applies a final boundary ``F_cur <= F_next`` with no twirl, and the
  snapshot holds this ``F_cur``.

For one shot, with layer commands ``k`` = 0 to N-1 on layers ``L_k``:

::

    F_0           = T_0
    corrections_k = F_k
    F_(k+1)       = M_(L_k) * F_k ^ T_(k+1)
    snapshot      = M_(L_(N-1)) * F_(N-1)

``T_k`` is the k-th 128-bit block of the shot's twirl stream, so ``T_0`` is
stream bits 0 to 127. A batch with no layer command leaves a snapshot of zero.


Twirl generator
===============

The generator state is 32 bits made of four Fibonacci LFSRs:

====  ==  ==  ==========
LFSR  n   m   State bits
====  ==  ==  ==========
A     5   3   ``[4:0]``
B     7   6   ``[11:5]``
C     9   5   ``[20:12]``
D     11  9   ``[31:21]``
====  ==  ==  ==========

An n-bit LFSR with polynomial ``x^n + x^m + 1`` holds sequence bits ``a_k`` to
``a_(k+n-1)`` in ``r[n-1:0]``, with ``r[0] = a_k``. Its recurrence is
``a_(k+n) = a_(k+m) ^ a_k``. One step outputs ``r[0]`` and shifts:

::

    r <= {r[m] ^ r[0], r[n-1:1]}

Each single step gives one output bit from the ``r[0]`` bits ``a``, ``b``,
``c``, ``d`` of A, B, C and D before the step:

::

    o = a ^ (b & c) ^ (c & d) ^ (b & d)

The output is balanced and its linear complexity is 5 + 63 + 99 + 77 = 244.
The generator makes four single steps per clock. Their outputs ``o0`` to
``o3``, in step order, go to ``T[4g+0]`` to ``T[4g+3]`` of group ``g``, and the
groups are filled in order from 0 to 31.

At a batch start each lane loads ``seed ^ shot_mix(s)``, where ``s`` is the
6-bit shot index and ``shot_mix(s)`` is the XOR of ``K[i]`` over every bit
``i`` (0 to 5) of ``s`` that is set:

::

    K[0] = 32'h9E3779B9    K[1] = 32'h7F4A7C15    K[2] = 32'hF39CC060
    K[3] = 32'h5CEDC834    K[4] = 32'hB5297A4D    K[5] = 32'h68E31DA4

Any LFSR field that is then all zero is set to 1 (its bit 0 set). The stream
starts with the loaded state, so the first output bit is ``o`` of that state.


Tile cycle rules
================

The top drives the tile by these rules. An event "at edge E" uses the inputs
present before edge E.

- ``batch_start`` at edge E clears ``F_cur`` and loads the generators.
  ``F_next`` is not cleared. Each of its 32 groups reads as zero until the
  group is written after the batch start. ``T`` groups 0 to 31 are written at
  edges E+1 to E+32, and the first boundary may come at E+33 or later.
- ``boundary`` at edge E loads ``F_cur <= F_next_eff ^ (twirl_en ? T : 0)``.
  ``F_next_eff`` is ``F_next`` with group 31 taken straight from the parity
  trees when ``row_valid`` is 1 with ``row_group`` 31 at the same edge. With
  ``twirl_en`` the refill of ``T`` starts at this edge. Group ``g`` is written
  at E+g, and ``T`` is full after E+31.
- ``boundary`` and ``twirl_en`` lead the rows of the layer they start by one
  cycle. Row group ``g`` of a layer whose boundary is at edge B arrives at edge
  B+1+g.
- ``row_valid`` at edge E with ``row_group`` ``g`` writes
  ``F_next[4g+j] <= parity(slot_j & F_cur)`` for ``j`` from 0 to 3.
- ``rdo_en`` at edge E loads ``rdo_data`` with ``F_cur`` of lane ``rdo_lane``,
  taking the old ``F_cur`` when a boundary is at the same edge. Without
  ``rdo_en``, ``rdo_data`` is loaded with zero. ``rdo_en`` and ``rdo_lane``
  travel with the rows.
- In a layer whose boundary is at edge B, word ``w`` is read at edge B+1+w, so
  the word read on the next boundary edge still carries the old frame.
- ``rst_n`` low at edge E has the effect of ``batch_start`` on ``F_cur`` and
  ``F_next``, stops the refill and clears ``rdo_data``. The generators are not
  reset.
- At every edge with ``boundary`` and ``twirl_en`` high, ``T`` is full. The
  lane checks this with an assertion (the plan review, finding R3).


Command port
============

A command is transferred at a ``clk_core`` edge with ``cmd_valid`` and
``cmd_ready`` both high. Once the host raises ``cmd_valid``, it holds
``cmd_valid`` and ``cmd_data`` unchanged until the transfer. The block
registers ``cmd_data`` in a look-ahead register and judges it there, and it
drives ``cmd_ready`` from a flop, with no path from an input. A command first
present at edge E is accepted at edge E+2 at the earliest, and two accepted
commands are at least three edges apart.

``cmd_data[31:28]`` holds the opcode and ``cmd_data[3:0]`` the layer index.
The other bits are ignored.

======  ===========  ====================================================================
Opcode  Name         Action
======  ===========  ====================================================================
4'h1    BATCH_START  opens a batch, clears the frames and loads the generators from SEED
4'h2    LAYER        runs layer ``cmd_data[3:0]``
4'h3    BATCH_END    final boundary and snapshot copy, closes the batch
others  unknown      sets ``UNKNOWN_OPCODE`` and is dropped
======  ===========  ====================================================================

A command is accepted at once, meaning at the earliest edge that the
look-ahead rule allows, in these cases:

- an unknown opcode, which sets ``UNKNOWN_OPCODE``
- a BATCH_START while a batch is open, or a LAYER or BATCH_END while none is,
  which sets ``ORDER``

Such a command is dropped and changes nothing else. The other commands wait
with ``cmd_ready`` low until the block can start them:

- A BATCH_START is accepted when no snapshot copy is running.
- A LAYER is accepted one edge before its boundary is issued. The first LAYER
  of a batch is accepted 33 edges after the BATCH_START at the earliest, so
  that ``T`` is full when its boundary reaches the tiles. A later LAYER is
  accepted at the edge that issues row group 31 of the previous layer at the
  earliest, and only when a FIFO credit is free for each word that the
  previous layer has still to issue. Under back-pressure it is accepted no
  later than five edges before the previous layer's last word is presented,
  or two edges at S = 7.
- A BATCH_END follows the same rule on the previous layer's row groups and
  words, and it also waits until STATUS[3] is clear (the previous snapshot has
  been released). It does not wait for ``T``, because the final boundary adds
  no twirl.

A command that nothing holds back is accepted at the earliest edge that the
look-ahead rule allows.

With ``corr_ready`` high, word 0 of a layer is presented at most 11 edges
after the edge that accepted the command (section `Measured figures`_), and
with LAYER commands waiting the layers follow every 32 cycles.


Correction port
===============

A word is transferred at a ``clk_core`` edge with ``corr_valid`` and
``corr_ready`` both high. ``corr_valid`` and ``corr_data`` come from flops, and
``corr_data`` holds while ``corr_valid`` is high and ``corr_ready`` is low.

Each LAYER command that runs produces W words in order, ``w`` from 0 to W-1,
and no other command produces words. Word ``w`` carries shot ``2w`` in half
``h = 0`` and shot ``2w+1`` in half ``h = 1``. No word is dropped or repeated
under any pattern of ``corr_ready``. A stall delays the next boundary.

The bits are qubit-major in the waveform sequencer's pin order:

==========================  ========================================================  =========
Bit                         Meaning                                                   Frame bit
==========================  ========================================================  =========
``corr_data[4q + 2h]``      rotation-phase negation of qubit ``q`` for shot ``2w+h``  ``x_q``
``corr_data[4q + 2h + 1]``  virtual-Z offset of pi for qubit ``q`` of shot ``2w+h``   ``z_q``
==========================  ========================================================  =========

Qubit ``q`` thus owns bits ``4q`` to ``4q+3``, with the even shot first.


Snapshot port
=============

``snap_avail`` high means that the complete snapshot of the last finished
batch can be read.

- Read. ``snap_rd_en`` high with ``snap_addr`` at edge E, while ``snap_avail``
  is high, reads that shot. ``snap_rd_valid`` is high with ``snap_x`` and
  ``snap_z`` in the cycle after edge E+2, so the reader samples them at edge
  E+3. Reads may follow at every edge. A read while ``snap_avail`` is low is
  ignored and gives no ``snap_rd_valid``.
- Data. Bit ``q`` of ``snap_x`` is ``x_q`` and bit ``q`` of ``snap_z`` is
  ``z_q`` of the shot's final frame. For S = 7, addresses 56 to 63 are not
  written by a batch, and their data is not defined.
- Release. ``snap_release`` high at an edge while ``snap_avail`` is high frees
  the snapshot. ``snap_avail`` falls on that edge and stays low until the next
  snapshot is complete. A release while ``snap_avail`` is low is ignored, and
  a release once taken always completes.

A BATCH_END copies the 8S shots into the snapshot at one shot per cycle. The
copy ends 8S + 7 ``clk_core`` edges after the BATCH_END's acceptance, and
back-pressure cannot delay it, since the copy takes no FIFO credit.
``snap_avail`` rises at the third ``clk_rd`` edge after that, or at the fourth
when the synchronizer resolves late.


Register port
=============

Protocol
--------

The port is a four-phase handshake on ``clk_reg``:

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``,
   and holds all four until it sees ``reg_ack`` high.
#. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high. For a write it reads 0.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``. The host may raise ``reg_req`` again only once
   ``reg_ack`` is low.

Every request is acknowledged, including writes to read-only or unused
addresses, except one that a register reset abandons (section `Resets`_). The
time to the acknowledge is not fixed. It includes a crossing each way and, for
the tableau, a wait for an idle bank cycle.

Register map
------------

================  ===========  ======  ================================================================
Address           Name         Access  Content
================  ===========  ======  ================================================================
0x0000 to 0x1FFF  TABLEAU      R/W     tableau rows, see `Tableau address map`_
0x2000            ID           RO      ``[31:16]`` 16'h5046, ``[15:8]`` 8'h01, ``[7:0]`` S
0x2001            SEED         R/W     seed for the next batch start, 0 after the register reset
0x2002            STATUS       RO      state bits, see below
0x2003            ERROR        R/W1C   error flags, see below
0x2004            LAYER_COUNT  RO      LAYER commands run since the core reset, wraps at 32 bits
0x2005            BATCH_COUNT  RO      batches ended since the core reset, wraps at 32 bits
0x2006 to 0x3FFF                       read as 0, writes ignored
================  ===========  ======  ================================================================

========  ===  ============================================================================
Register  Bit  Meaning
========  ===  ============================================================================
STATUS    0    a batch is open, from the BATCH_START's acceptance to the BATCH_END's
STATUS    1    a layer is running, from its acceptance at edge A to edge A+33, or later
               under back-pressure
STATUS    2    a snapshot copy is running, from the BATCH_END's acceptance at edge A to
               edge A+8S+7
STATUS    3    the snapshot is full, from the end of the copy until its release has reached
               the core
ERROR     0    ``UNKNOWN_OPCODE``, a command with an unknown opcode was dropped
ERROR     1    ``ORDER``, a legal command out of order was dropped
ERROR     2    ``ROW_INCOMPLETE``, a word 3 found its row's staging incomplete
========  ===  ============================================================================

Edges are ``clk_core`` edges, and a bit that changes at an edge is read as
changed from the next one. Under back-pressure STATUS[1] falls at the edge after
the transfer of the layer's word 4S-9, when that comes after A+33. It falls at
least five edges (S = 8) or one edge (S = 7) before the edge that presents the
layer's last word. STATUS[3] falls at most five ``clk_rd`` edges and then three
``clk_core`` edges after the ``clk_rd`` edge that takes the release (12.7 ns).

Unlisted bits read as 0. Writing 1 to an ERROR bit clears it, and writing 0
leaves it. Writes to read-only registers are ignored. LAYER_COUNT counts a
LAYER command when its boundary is issued, and BATCH_COUNT a BATCH_END inside a
batch when its final boundary is issued. The core reset clears
``UNKNOWN_OPCODE``, ``ORDER`` and both counters. The register reset clears
SEED and ``ROW_INCOMPLETE``.

Tableau address map
-------------------

A tableau address is ``{L[3:0], r[6:0], w[1:0]}`` for layer ``L``, row ``r``
and word ``w``, and word ``w`` holds row bits ``32w+31`` down to ``32w``.
Within a row, bit ``i`` is the coefficient of frame bit ``i`` in new frame bit
``r`` (section `Frame arithmetic`_).

- Writes to words 0 to 2 are staged, and each staged word has its own valid
  bit. The staging belongs to one row (``L`` and ``r``). A staged word of
  another row replaces the staging, and the valid bits restart with that word.
  Writing a staged word again replaces its value. Reads and accesses to other
  addresses leave the staging unchanged.
- A write to word 3 commits the 128-bit row when words 0 to 2 of the same row
  are staged and valid. The row is written in one SRAM write in an idle cycle
  of its bank, and the write is acknowledged after the SRAM write.
- Otherwise a word 3 writes nothing, sets ``ROW_INCOMPLETE`` and is
  acknowledged.
- Every word 3 clears the valid bits, so a row is always staged afresh after
  it (the second review, case 4). The register reset clears them too, and the
  core reset keeps them.
- A read returns word ``w`` of the committed row, read from the SRAM in an idle
  cycle. Staged words are never read back.

The SRAM contents are not defined after power-up, and no reset changes them.


Meeting requests
================

These are the cases in which two requests can meet on one address or
resource, with the outcome or a statement that the order is free.

Tableau and register port
-------------------------

=================================================  ====================================================================
Case                                               Outcome
=================================================  ====================================================================
A row commit or read to a bank that a layer reads  It waits for the bank's next idle cycle, which comes within one
                                                   cycle. The broadcast never stalls.
A row commit to a layer that is running            The layer uses each row whole, either the old or the new one, and
                                                   which of the two is free. Other layers are not affected. A row whose
                                                   word 3 acknowledge the host has seen before it presents the LAYER
                                                   command is used new.
A tableau read while a layer runs                  It returns the committed row.
A tableau read and a commit of the same row        They cannot meet, because the port carries one request at a time.
Staged words of two rows interleaved               Each staged word of another row restarts the staging, so the first
                                                   row's word 3 finds it incomplete and sets ``ROW_INCOMPLETE``.
A SEED write and a BATCH_START                     A seed whose write acknowledge the host has seen before it presents
                                                   the BATCH_START is used. Otherwise the order is free. A SEED write
                                                   inside a batch affects only the next batch start.
A register reset and a BATCH_START                 The batch loads SEED as the core holds it at the batch start, the
                                                   written value or the 0 of the reset, and which of the two is free.
An ERROR bit cleared at the edge that sets it      The bit stays set, so that no error is lost.
A read of STATUS or a counter while it changes     The read returns the value before or after the change, and the order
                                                   is free.
=================================================  ====================================================================

Commands
--------

=================================================  ====================================================================
Case                                               Outcome
=================================================  ====================================================================
LAYER presented soon after a BATCH_START           It waits with ``cmd_ready`` low until 33 edges after the
                                                   BATCH_START.
LAYER presented while the previous layer runs      It is accepted at the previous layer's last row group at the
                                                   earliest, when its remaining words have credits.
LAYER or BATCH_END while ``corr_ready`` is low     It waits. The stall delays the next boundary, and no word is lost.
BATCH_END before the snapshot is released          It waits until the release has reached the core. The command port
                                                   stalls until the reader releases the snapshot.
BATCH_START during a snapshot copy                 It waits until the copy has finished.
LAYER or BATCH_END with no batch, during a copy    Accepted at once, ``ORDER`` set, dropped. The copy and the snapshot
                                                   are not affected.
BATCH_START inside a batch                         Accepted at once, ``ORDER`` set, dropped. The open batch continues.
Unknown opcode at any time                         Accepted at once, ``UNKNOWN_OPCODE`` set, dropped.
``cmd_valid`` or ``cmd_data`` changed early        This breaks the port's rule, and the block may act on either word.
=================================================  ====================================================================

Snapshot
--------

=================================================  ====================================================================
Case                                               Outcome
=================================================  ====================================================================
A read at the same edge as the release             The read is taken, because ``snap_avail`` is high at that edge, and
                                                   it returns data of the released snapshot. The release takes effect.
A read after the release                           Ignored while ``snap_avail`` is low.
A snapshot read and the next batch's copy          They cannot meet. The copy waits for the release to reach the core,
                                                   and reads are ignored from the release edge.
A release while ``snap_avail`` is low              Ignored. A second release is ignored in the same way.
=================================================  ====================================================================


Resets
======

Each reset pin is asserted asynchronously and released inside the block on
its own clock. The handshake outputs of a domain (``cmd_ready`` and
``corr_valid`` on the core, ``snap_rd_valid`` and ``snap_avail`` on the
readout side, ``reg_ack`` on the register side) fall as soon as its pin falls,
and no port of the domain completes a handshake from that edge (the plan
review, finding R7). The clocks must run while a reset is asserted, because the
registers are reset synchronously. At power-up all three resets are asserted
together for at least their minimum lengths, and they may be released in any
order. A reset of one domain alone is allowed at any time.

What each reset clears
----------------------

The synchronizers between the domains have no reset, so each side keeps
seeing the other side's handshake state through a reset of its own.

==============  =================================================  ===================================================
Reset           Clears                                             Keeps
==============  =================================================  ===================================================
``rst_core_n``  sequencer and batch state, look-ahead register,    SEED, ``ROW_INCOMPLETE``, the tableau staging,
                FIFO and credits, pipeline valid bits, the tiles'  tableau SRAM contents, snapshot macro contents (no
                frames and twirl refill, ``UNKNOWN_OPCODE``,       longer available), the register port's handshake
                ``ORDER``, both counters, the snapshot full flag   state on both clocks
                (the snapshot is discarded)
``rst_rd_n``    read pipeline, ``snap_avail``                      the snapshot, the full flag and a release that was
                                                                   taken before the pin fell
``rst_reg_n``   the register port's request and acknowledge state  the other core registers and the tableau
                on ``clk_reg``, and on ``clk_core`` SEED,
                ``ROW_INCOMPLETE`` and the tableau staging
==============  =================================================  ===================================================

Core reset
----------

- ``cmd_ready`` and ``corr_valid`` are low during the reset. Words of the
  current layer that were not transferred are discarded. A command held through
  the reset is judged afresh with no batch open, so a LAYER or BATCH_END then
  sets ``ORDER``. The look-ahead register samples again at the fifth
  ``clk_core`` edge after the pin rises, so a held command is accepted at the
  seventh, or at the eighth when the first synchronizer flop resolves late.
- ``snap_avail`` falls as soon as the pin falls, and the port takes no read
  and no release from that edge. The core reset has a synchronizer of its own
  on ``clk_rd`` for this, which asserts at once and releases two ``clk_rd``
  edges after the pin rises. A read taken before the pin fell completes and
  returns the old snapshot. ``snap_avail`` stays low until the next batch end.
- The core reset undoes no register access. It keeps SEED,
  ``ROW_INCOMPLETE`` and the tableau staging, which only register accesses
  and the register reset change.
- A register request that is waiting for its acknowledge when the pin falls
  is acknowledged once. The core performs it before the reset, after the
  reset, or both, because an access that the reset cuts is issued again once
  the reset ends. An acknowledge seen while the pin is low belongs to an
  access performed before the reset. One seen after the rise can belong to
  either.

The table gives the outcome of an access whose handshake meets a core reset,
by when the host first sees ``reg_ack`` high. A row is never written in part.

==============  ===========================================  ================================================
Access          Acknowledge before the fall, or while the    Acknowledge after the rise
                pin is low
==============  ===========================================  ================================================
SEED write      SEED holds the value.                        SEED holds the value.
Word 0 to 2     The word is staged.                          The word is staged.
Word 3          As without a reset: the row is written, or   One of three outcomes: the row is written with
                it is not written and ``ROW_INCOMPLETE`` is  no error, it is not written and
                set because the staging was incomplete.      ``ROW_INCOMPLETE`` is set, or it is written and
                                                             ``ROW_INCOMPLETE`` is set. The last two follow a
                                                             commit that the reset cut, which leaves the
                                                             staging cleared for the reissued word 3.
Read            The value before the reset.                  The value before or after the reset.
==============  ===========================================  ================================================

Readout reset
-------------

``snap_rd_valid`` and ``snap_avail`` are low during the reset, and reads and
releases are ignored. A read whose data has not been presented when the pin
falls gives no ``snap_rd_valid``. A release taken before the pin fell completes, and the core
side is not otherwise affected. A BATCH_END waiting for a release that was not
taken keeps waiting. If the snapshot is still full and not released,
``snap_avail`` returns within seven ``clk_rd`` edges after the pin rises.

Register reset
--------------

``reg_ack`` is low from the edge at which the pin falls, ``reg_rdata`` is not
valid, and no new request is taken. A request that had already crossed to the
core may or may not be performed, and it is not acknowledged. A row is never
written in part. The core clears SEED, ``ROW_INCOMPLETE`` and the tableau
staging for as long as it sees the reset, which outlasts any access that the
reset abandons, so they are clear when the reset ends.

The host must drop ``reg_req`` while ``rst_reg_n`` is low. A request that is
still high when the reset ends is taken as a new request. A request raised in
the first cycle after the reset is served once, after any access abandoned by
the reset has finished in the core.

Minimum lengths
---------------

Each reset pin must stay low until its domain's timed reset has reached every
register. The table counts edges of the domain's own clock. Every step holds
at any alignment of the pin to the clock, and the pin's assertion is
asynchronous, so the first timed flop may resolve one edge late.

==========================================================  ====  ====  ====
Step                                                        core  rd    reg
==========================================================  ====  ====  ====
first timed flop resolves late                              1     1     1
two timed flops to ``rst_sync_n``                           2     2     2
tap register to the tiles' ``rst_n``                        1     0     0
edge at which the last register clears                      1     1     1
sum                                                         5     4     4
minimum length in cycles of the domain's clock              8     8     8
minimum length in ns                                        7.2   16    32
==========================================================  ====  ====  ====

No handshake has to close inside a reset. The synchronizers of the crossings
keep their state through it, and each side waits for the other side's level to
return to zero before it starts a new exchange. The register reset reaches the
core through two flops on ``clk_core``, and its asynchronous level stays low
for the pin's length and two more ``clk_reg`` edges, far longer than those two
flops need. The minimum lengths leave three or four edges for reset
distribution registers that layout may add.


Measured figures
================

The testbench's sustained run (back-to-back layers, ``corr_ready`` high)
prints two figures, and the run fails when either misses its limit.

=================================  ====================================================================  ==========
Line                               Definition                                                            Limit
=================================  ====================================================================  ==========
``FIGURE layer_cycles N``          cycle of word 0 of the last layer less cycle of word 0 of the first   32
                                   layer, divided by the number of layers less one
``FIGURE first_word_latency N``    worst over every LAYER command of the run of the edge that first      11 at most
                                   drives ``corr_valid`` high with word 0, less the edge that accepted
                                   the command
=================================  ====================================================================  ==========

By construction these are 32 and 7 (the specification, section Latency and
throughput).
