====================================
Galaxite-PFP interface specification
====================================

``pfp_top`` has four functional interfaces. The host sends layer commands on
``cmd_``, the block sends pulse corrections to the waveform sequencer on
``corr_``, the readout processor reads final frames on ``snap_``, and the
register bus loads tableaux and reads status on ``reg_``. Each interface has
its own clock domain or shares ``clk_core``, and each domain has its own reset.
The shot tile ``pfp_tile`` is a hard macro inside the top, and its ports are
given here as well, because the top and the tile are verified against them.

S is ``SHOTS_PER_TILE`` (7 or 8), a batch holds 8S shots and a layer produces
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

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 12 46

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock
   * - ``clk_rd``
     - in
     - 1
     -
     -
     - readout clock
   * - ``clk_reg``
     - in
     - 1
     -
     -
     - register port clock
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     -
     - core domain reset, active low
   * - ``rst_rd_n``
     - in
     - 1
     - asynchronous
     -
     - readout domain reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     -
     - register port reset, active low
   * - ``cmd_valid``
     - in
     - 1
     - ``clk_core``
     - 400 ps
     - command present
   * - ``cmd_data``
     - in
     - 32
     - ``clk_core``
     - 400 ps
     - command word
   * - ``cmd_ready``
     - out
     - 1
     - ``clk_core``
     - 400 ps
     - block can take the command
   * - ``corr_valid``
     - out
     - 1
     - ``clk_core``
     - 355 ps
     - correction word present
   * - ``corr_data``
     - out
     - 256
     - ``clk_core``
     - 355 ps
     - correction word for two shots
   * - ``corr_ready``
     - in
     - 1
     - ``clk_core``
     - 355 ps
     - waveform sequencer takes the word
   * - ``snap_rd_en``
     - in
     - 1
     - ``clk_rd``
     - 900 ps
     - snapshot read request
   * - ``snap_addr``
     - in
     - 6
     - ``clk_rd``
     - 900 ps
     - shot index to read
   * - ``snap_release``
     - in
     - 1
     - ``clk_rd``
     - 900 ps
     - reader has finished with the snapshot
   * - ``snap_rd_valid``
     - out
     - 1
     - ``clk_rd``
     - 1,000 ps
     - read data present
   * - ``snap_x``
     - out
     - 64
     - ``clk_rd``
     - 1,000 ps
     - final x frame of the shot
   * - ``snap_z``
     - out
     - 64
     - ``clk_rd``
     - 1,000 ps
     - final z frame of the shot
   * - ``snap_avail``
     - out
     - 1
     - ``clk_rd``
     - 1,000 ps
     - a complete snapshot can be read
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - 2,200 ps
     - request level
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 2,200 ps
     - 1 for a write
   * - ``reg_addr``
     - in
     - 14
     - ``clk_reg``
     - 2,200 ps
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - 2,200 ps
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - 2,200 ps
     - acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - 2,200 ps
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - static per mode
     -
     - 1 in shift
   * - ``clk_scan0`` to ``clk_scan3``
     - in
     - 1 each
     -
     -
     - scan clocks, test modes only
   * - ``scan_in``
     - in
     - 39
     - ``clk_scan<p>``
     - not budgeted
     - chain inputs, bits 0 to 31 tile chains (tile ``t`` chain ``c`` is bit
       ``4t+c``), bits 32 to 38 top chains
   * - ``scan_out``
     - out
     - 39
     - ``clk_scan<p>``
     - not budgeted
     - chain outputs, numbered as ``scan_in``

The clock periods are given in the specification, section Clocks and modes.
The specification's limits give no budget for the test ports, and the shift
constraints set their delays. A tile chain shifts on the scan clock of its
pair (tile ``t`` is in pair ``t/2``), and the top chains shift on
``clk_scan0``. ``scan_out`` is tied low in the RTL and driven once scan is
inserted.

Tile ports
----------

The tile's ports are listed in the order in which the RTL declares them. In
``func`` the tile's clock is ``clk_core``, and each input comes straight from
a top flop and ``rdo_data`` straight from a tile flop. The tile's own budgets
are 150 ps on inputs and 450 ps on outputs in ``func``. The scan ports are
timed in shift on the pair's scan clock.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 10 48

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - ``clk_core`` in ``func``, ``clk_scan<p>`` in the test modes
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 150 ps
     - synchronous reset, active low, from the tap register
   * - ``row_data``
     - in
     - 512
     - ``clk``
     - 150 ps
     - four rows, bit ``4b+j`` is bit ``b`` of slot ``j``
   * - ``row_valid``
     - in
     - 1
     - ``clk``
     - 150 ps
     - ``row_data`` holds a row group
   * - ``row_group``
     - in
     - 5
     - ``clk``
     - 150 ps
     - row group index ``g``
   * - ``boundary``
     - in
     - 1
     - ``clk``
     - 150 ps
     - apply a boundary at this edge
   * - ``twirl_en``
     - in
     - 1
     - ``clk``
     - 150 ps
     - the boundary adds the twirl
   * - ``batch_start``
     - in
     - 1
     - ``clk``
     - 150 ps
     - clear the frames and load the generators
   * - ``seed``
     - in
     - 32
     - ``clk``
     - 150 ps
     - batch seed, read with ``batch_start``
   * - ``tile_id``
     - in
     - 3
     - tied
     -
     - ``2*p + side``, tied at the top
   * - ``rdo_lane``
     - in
     - 3
     - ``clk``
     - 150 ps
     - lane to read out
   * - ``rdo_en``
     - in
     - 1
     - ``clk``
     - 150 ps
     - read out ``rdo_lane`` at this edge
   * - ``rdo_data``
     - out
     - 128
     - ``clk``
     - 450 ps
     - ``F_cur`` of the selected lane, zero when not selected
   * - ``scan_en``
     - in
     - 1
     - static per mode
     -
     - 1 in shift
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - not budgeted
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - not budgeted
     - chain outputs, tied low in the RTL until scan insertion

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

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 25

   * - LFSR
     - n
     - m
     - State bits
   * - A
     - 5
     - 3
     - ``[4:0]``
   * - B
     - 7
     - 6
     - ``[11:5]``
   * - C
     - 9
     - 5
     - ``[20:12]``
   * - D
     - 11
     - 9
     - ``[31:21]``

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

- ``batch_start`` at edge E clears ``F_cur`` and ``F_next`` and loads the
  generators. ``T`` groups 0 to 31 are written at edges E+1 to E+32, and the
  first boundary may come at E+33 or later.
- ``boundary`` at edge E loads ``F_cur <= F_next_eff ^ (twirl_en ? T : 0)``.
  ``F_next_eff`` is ``F_next`` with group 31 taken straight from the parity
  trees when ``row_valid`` is 1 with ``row_group`` 31 at the same edge. With
  ``twirl_en`` the refill of ``T`` starts at this edge: group ``g`` is written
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
- At every edge with ``boundary`` and ``twirl_en`` high, ``T`` is full. The
  lane checks this with an assertion (the plan review, finding R3).


Command port
============

A command is transferred at a ``clk_core`` edge with ``cmd_valid`` and
``cmd_ready`` both high. Once the host raises ``cmd_valid``, it holds
``cmd_valid`` and ``cmd_data`` unchanged until the transfer. The block samples
``cmd_data`` into a look-ahead register without taking it, and drives
``cmd_ready`` from flops only, with no path from an input. A command first seen
at edge n is therefore accepted at edge n+2 at the earliest, and at most one
command is accepted in any two cycles.

``cmd_data[31:28]`` holds the opcode and ``cmd_data[3:0]`` the layer index.
The other bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 60

   * - Opcode
     - Name
     - Action
   * - 4'h1
     - BATCH_START
     - opens a batch, clears the frames and loads the generators from SEED
   * - 4'h2
     - LAYER
     - runs layer ``cmd_data[3:0]``
   * - 4'h3
     - BATCH_END
     - final boundary and snapshot copy, closes the batch
   * - others
     - unknown
     - accepted at once, sets ``UNKNOWN_OPCODE``, dropped

.. list-table::
   :header-rows: 1
   :widths: 18 20 50

   * - Command
     - State
     - Acceptance
   * - BATCH_START
     - no batch open
     - when no snapshot copy is running
   * - BATCH_START
     - batch open
     - at once, sets ``ORDER``, dropped
   * - LAYER
     - no batch open
     - at once, sets ``ORDER``, dropped
   * - LAYER
     - batch open
     - when the layer can start: ``T`` is full (33 edges after the batch
       start's load at the earliest), the previous layer has issued its last
       word and a FIFO credit is free. In a sustained run this is the previous
       layer's last row group.
   * - BATCH_END
     - no batch open
     - at once, sets ``ORDER``, dropped
   * - BATCH_END
     - batch open
     - when the last layer has issued all its words and the previous snapshot
       has been released (full flag clear)

"At once" means at the earliest edge that the look-ahead rule allows. With
``corr_ready`` high, word 0 of a layer is presented at most 11 edges after the
edge that accepted the command (section `Measured figures`_), and with layer
commands waiting the layers follow every 32 cycles.


Correction port
===============

A word is transferred at a ``clk_core`` edge with ``corr_valid`` and
``corr_ready`` both high. ``corr_valid`` and ``corr_data`` come from flops, and
``corr_data`` holds while ``corr_valid`` is high and ``corr_ready`` is low.

Each LAYER command that runs produces W words in order, ``w`` from 0 to W-1,
and no other command produces words. Word ``w`` carries shot ``2w`` in half
``h = 0`` and shot ``2w+1`` in half ``h = 1``. No word is dropped or repeated
under any pattern of ``corr_ready``.

The bits are qubit-major in the waveform sequencer's pin order:

.. list-table::
   :header-rows: 1
   :widths: 25 30 30

   * - Bit
     - Meaning
     - Frame bit
   * - ``corr_data[4q + 2h]``
     - rotation-phase negation of qubit ``q`` for shot ``2w+h``
     - ``x_q``
   * - ``corr_data[4q + 2h + 1]``
     - virtual-Z offset of pi for qubit ``q`` of shot ``2w+h``
     - ``z_q``

Qubit ``q`` thus owns bits ``4q`` to ``4q+3``, with the even shot first.


Snapshot port
=============

``snap_avail`` high means that the complete snapshot of the last finished
batch can be read. All ``snap_`` signals are on ``clk_rd``.

- Read. ``snap_rd_en`` high with ``snap_addr`` at edge E, while ``snap_avail``
  is high, reads that shot. ``snap_rd_valid`` is high with ``snap_x`` and
  ``snap_z`` in the cycle after edge E+2, so the reader samples them at edge
  E+3. Reads may follow at every edge. A read while ``snap_avail`` is low is
  ignored and gives no ``snap_rd_valid``.
- Data. Bit ``q`` of ``snap_x`` is ``x_q`` and bit ``q`` of ``snap_z`` is
  ``z_q`` of the shot's final frame. For S = 7, addresses 56 to 63 are not
  written by a batch, and their data is not defined.
- Release. ``snap_release`` high at an edge while ``snap_avail`` is high frees
  the snapshot. ``snap_avail`` falls on that edge and stays low until the
  synchronized full flag has been seen low and then high again. A release while
  ``snap_avail`` is low is ignored.

On the core side, a BATCH_END waits until the full flag is clear, copies the
8S shots at one shot per cycle, and then sets the full flag.


Register port
=============

Protocol
--------

The port is a four-phase handshake on ``clk_reg``:

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``,
   and holds all four until it sees ``reg_ack`` high.
#. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``. The host may raise ``reg_req`` again only once
   ``reg_ack`` is low.

Every request is acknowledged, including writes to read-only or unused
addresses. The request crosses to ``clk_core`` as held data qualified by a
synchronized request level, and the acknowledge returns the same way. The
time to the acknowledge is not fixed, because it includes both crossings and,
for the tableau, a wait for an idle bank cycle.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 46

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000 to 0x1FFF
     - TABLEAU
     - R/W
     - tableau rows, see `Tableau address map`_
   * - 0x2000
     - ID
     - RO
     - ``[31:16]`` 16'h5046, ``[15:8]`` 8'h01, ``[7:0]`` S
   * - 0x2001
     - SEED
     - R/W
     - seed for the next batch start, reset to 0
   * - 0x2002
     - STATUS
     - RO
     - state bits, see below
   * - 0x2003
     - ERROR
     - R/W1C
     - error flags, see below
   * - 0x2004
     - LAYER_COUNT
     - RO
     - LAYER commands run since the core reset, wraps at 32 bits
   * - 0x2005
     - BATCH_COUNT
     - RO
     - batches ended since the core reset, wraps at 32 bits
   * - 0x2006 to 0x3FFF
     -
     -
     - read as 0, writes ignored

.. list-table::
   :header-rows: 1
   :widths: 15 10 55

   * - Register
     - Bit
     - Meaning
   * - STATUS
     - 0
     - a batch is open
   * - STATUS
     - 1
     - a layer is running
   * - STATUS
     - 2
     - a snapshot copy is running
   * - STATUS
     - 3
     - the snapshot is full (not yet released)
   * - ERROR
     - 0
     - ``UNKNOWN_OPCODE``, a command with an unknown opcode was dropped
   * - ERROR
     - 1
     - ``ORDER``, a legal command out of order was dropped
   * - ERROR
     - 2
     - ``ROW_INCOMPLETE``, a word 3 found its row's staging incomplete

Unlisted bits read as 0. Writing 1 to an ERROR bit clears it, and writing 0
leaves it. Writes to read-only registers are ignored. LAYER_COUNT counts only
LAYER commands that run, and BATCH_COUNT only BATCH_END commands inside a
batch. The core reset clears SEED, ERROR and both counters.

Tableau address map
-------------------

A tableau address is ``{L[3:0], r[6:0], w[1:0]}`` for layer ``L``, row ``r``
and word ``w``, and word ``w`` holds row bits ``32w+31`` down to ``32w``.
Within a row, bit ``i`` is the coefficient of frame bit ``i`` in new frame bit
``r`` (section `Frame arithmetic`_).

- Writes to words 0 to 2 are staged, and each staged word has its own valid
  bit. The staging belongs to one row (``L`` and ``r``). A staged word of
  another row replaces the staging, and the valid bits restart with that word.
  Writing a staged word again replaces its value.
- A write to word 3 commits the 128-bit row when words 0 to 2 of the same row
  are staged and valid. The row is written in one SRAM write in the next idle
  cycle of its bank, the valid bits clear, and the write is acknowledged after
  the SRAM write.
- Otherwise a word 3 writes nothing, sets ``ROW_INCOMPLETE`` and is
  acknowledged. The valid bits clear in this case too, so a row is always
  staged afresh after a word 3.
- The core reset clears the valid bits (the second review, case 4).
- A read returns word ``w`` of the committed row, read from the SRAM in an idle
  cycle. Staged words are never read back.

The SRAM contents are not defined after power-up, and no reset changes them.


Memories
========

The tableau is eight ``fakeram_256x128`` banks. Row ``r`` of layer ``L`` is in
bank ``r mod 8`` at address ``16*L + r/8``, and SRAM bit ``i`` is row bit
``i``. The pins are ``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]``,
``wd_in[127:0]`` and ``rd_out[127:0]``, with a registered read whose data
follows the edge. A read of the written address returns the old word, a write
replaces the word, and ``rd_out`` keeps its last value while ``ce_in`` is low.

The snapshot is two ``fakeregfile_64x64`` macros, one for x and one for z,
addressed by shot index. Bit ``q`` of the x macro's word is ``x_q`` and bit
``q`` of the z macro's word is ``z_q``. The pins are ``wclk``, ``wen_in``,
``waddr_in[5:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]`` (1 writes the bit),
``rclk``, ``ren_in``, ``raddr_in[5:0]`` and ``rdata_out[63:0]``. A write on a
rising ``wclk`` with ``wen_in`` replaces the masked bits. A read on a rising
``rclk`` with ``ren_in`` loads ``rdata_out``, which holds otherwise.

The platform's simulation models of both macros OR written data into the old
word, and the register file's model has the wrong ports. Simulation therefore
uses the project's own models in ``sim/``, which behave as described here (the
plan review, finding R13).


Meeting requests
================

These are the cases in which two requests can meet on one address or
resource, with the outcome or a statement that the order is free.

Tableau and register port
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 55

   * - Case
     - Outcome
   * - A row commit to a bank that a running layer reads
     - The commit waits for the bank's next idle cycle, which comes within one
       cycle. The broadcast never stalls.
   * - A row commit to a layer that is running
     - The layer uses each row whole, either the old or the new one, and which
       of the two is free. Other layers are not affected. A row whose word 3
       acknowledge the host has seen before it presents the LAYER command is
       used new.
   * - A tableau read while a layer runs
     - The read is served in an idle bank cycle and returns the committed row.
   * - A tableau read and a commit of the same row
     - They cannot meet, because the port carries one request at a time.
   * - Staged words of two rows interleaved
     - Each word of another row restarts the staging, so the first row's word
       3 finds it incomplete and sets ``ROW_INCOMPLETE``.
   * - A SEED write and a BATCH_START
     - A seed whose write acknowledge the host has seen before it presents the
       BATCH_START is used. Otherwise the order is free. A SEED write inside a
       batch affects only the next batch start.
   * - A write of 1 to an ERROR bit at the edge that sets the same bit
     - The bit stays set, so that no error is lost.
   * - A read of STATUS, LAYER_COUNT or BATCH_COUNT while it changes
     - The read returns the value before or after the change, and the order is
       free.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 35 55

   * - Case
     - Outcome
   * - LAYER presented before ``T`` is full after a batch start
     - It waits with ``cmd_ready`` low until ``T`` is full.
   * - LAYER presented while the previous layer runs
     - It is accepted at the previous layer's last row group at the earliest,
       and not before the previous layer has issued its last word.
   * - LAYER or BATCH_END presented while ``corr_ready`` is low
     - It waits. The stall delays the next boundary, and no word is lost.
   * - BATCH_END while the previous snapshot is not released
     - It waits until the release has reached the core. The command port
       stalls until the reader releases the snapshot.
   * - BATCH_START during a snapshot copy
     - It waits until the copy has finished.
   * - LAYER or BATCH_END with no batch open, in any cycle of a snapshot copy
     - Accepted at once, ``ORDER`` set, dropped. The copy and the snapshot are
       not affected.
   * - BATCH_START inside a batch
     - Accepted at once, ``ORDER`` set, dropped. The open batch continues.
   * - Unknown opcode at any time
     - Accepted at once, ``UNKNOWN_OPCODE`` set, dropped.
   * - ``cmd_data`` or ``cmd_valid`` changed before the transfer
     - This breaks the port's rule, and the block may act on either word.
   * - A command held through a core reset
     - It is not accepted during the reset. After the reset it is sampled
       afresh under the look-ahead rule, with no batch open.

Snapshot
--------

.. list-table::
   :header-rows: 1
   :widths: 35 55

   * - Case
     - Outcome
   * - A read at the same edge as the release
     - The read is taken, because ``snap_avail`` is high at that edge, and it
       returns data of the released snapshot. The release takes effect.
   * - A read after the release
     - Ignored while ``snap_avail`` is low.
   * - A snapshot read and the next batch's copy
     - They cannot meet. The copy waits for the release to reach the core, and
       reads are ignored from the release edge. A read taken at or before the
       release edge returns the released snapshot whole.
   * - A second release, or a release while ``snap_avail`` is low
     - Ignored.


Resets
======

Each domain's reset is asserted at once through its synchronizer and released
on clock edges, as the specification describes in its section Resets. The clocks must run
while a reset is asserted, because all registers are reset synchronously. At
power-up all three resets are asserted together for at least their minimum
lengths.

What each reset clears
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 36

   * - Reset
     - Clears
     - Keeps
   * - ``rst_core_n``
     - sequencer and batch state, look-ahead register, FIFO and credits,
       pipeline valid bits, all tile lanes, SEED, ERROR, both counters, the
       tableau staging and its valid bits, the snapshot full flag (the
       snapshot is discarded)
     - tableau SRAM contents, snapshot macro contents (no longer available),
       the host side of the register port
   * - ``rst_rd_n``
     - read pipeline, ``snap_avail``, the read side of the full flag and the
       release
     - the snapshot and the full flag
   * - ``rst_reg_n``
     - the register port's request and acknowledge state on ``clk_reg``
     - all registers in the core domain, the tableau and its staging

Ports during and after each reset
---------------------------------

From the first edge at which a reset pin is low, no port of that domain
completes a handshake. The handshake outputs are gated by the synchronizer's
asynchronous output and so fall with the pin (the plan review, finding R7).

.. list-table::
   :header-rows: 1
   :widths: 14 40 40

   * - Reset
     - During
     - After
   * - ``rst_core_n``
     - ``cmd_ready`` and ``corr_valid`` are low. Words of the current layer
       that were not transferred are discarded. A register request that has
       not been acknowledged waits. ``snap_avail`` falls once the cleared full
       flag has crossed to ``clk_rd``. Reads taken before it falls return the
       old snapshot.
     - No batch is open, so a LAYER or BATCH_END sets ``ORDER``. A waiting
       register request is served once. ``snap_avail`` stays low until the
       next batch end.
   * - ``rst_rd_n``
     - ``snap_rd_valid`` and ``snap_avail`` are low, and reads and releases are
       ignored. A release taken before the pin fell takes effect. The core side
       is not affected, and a BATCH_END waiting for the release keeps waiting.
     - ``snap_avail`` rises once the full flag has crossed again, if the
       snapshot is still full.
   * - ``rst_reg_n``
     - ``reg_ack`` is low and ``reg_rdata`` is not valid. The core side
       completes a request in flight whole or abandons it, and which of the
       two is free. A row is never written in part.
     - The port is idle. A request raised in the first cycle after the reset
       is served once.

A reset does not change the ports of the other domains beyond what its row
states. When resets overlap, each domain follows its own row, in any order of
assertion and release. After all three, the block is in its power-up state
except for the tableau contents, which are kept.

Minimum lengths
---------------

A reset pin must stay low long enough for the domain's timed reset to reach
every register, and for every handshake that the reset cuts to be closed on
both sides. The table counts edges of the domain's own clock.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12

   * - Step
     - core
     - rd
     - reg
   * - pin falls anywhere in a cycle, first timed flop resolves late
     - 1
     - 1
     - 1
   * - two timed flops to ``rst_sync_n``
     - 2
     - 2
     - 2
   * - tap register to the tiles' ``rst_n``
     - 1
     - 0
     - 0
   * - edge at which the last register clears
     - 1
     - 1
     - 1
   * - handshake closed on the other side and back
     - 0
     - 4
     - 4
   * - sum
     - 5
     - 8
     - 8
   * - minimum length
     - 8 cycles (7.1 ns)
     - 8 cycles (16 ns)
     - 8 cycles (32 ns)

The handshake rows are derived as follows:

- ``rst_rd_n``. The release level reaches ``clk_core`` through two flops and
  the flag register, three core edges or 2.7 ns, which rounds up to two
  ``clk_rd`` cycles. The cleared flag returns through the read side's two-flop
  synchronizer in two more. A release taken just before the reset is thus seen
  by the core, and the cleared flag is back before the read side leaves reset,
  so ``snap_avail`` never rises again on a released snapshot.
- ``rst_reg_n``. The core side sees the request fall after two core edges,
  finishes an access already started within four more (an idle-cycle wait,
  the SRAM access and the result register), and lowers its acknowledge level
  one edge later. That is seven core edges or 6.2 ns, which rounds up to two
  ``clk_reg`` cycles. The acknowledge level returns through the two-flop
  synchronizer on ``clk_reg`` in two more. A request raised in the first cycle
  after the reset is thus never answered by the acknowledge of the abandoned
  one.
- ``rst_core_n`` cuts no handshake. The register request is completed after
  the reset, and the cleared full flag reaches ``clk_rd`` after it.

The core reset's sum of five leaves three edges for reset distribution
registers that layout may add. The release of ``rst_sync_n`` lags the pin by
four edges, which adds to each margin and is not counted here.


Measured figures
================

The testbench's sustained run (back-to-back layers, ``corr_ready`` high)
prints two figures, and the run fails when either misses its limit.

.. list-table::
   :header-rows: 1
   :widths: 28 52 12

   * - Line
     - Definition
     - Limit
   * - ``FIGURE layer_cycles N``
     - cycle of word 0 of the last layer less cycle of word 0 of the first
       layer, divided by the number of layers less one
     - 32
   * - ``FIGURE first_word_latency N``
     - worst over every LAYER command of the run of the edge that first drives
       ``corr_valid`` high with word 0, less the edge that accepted the command
     - 11 at most

With this definition the latency table of the specification gives 7.


Internal interfaces
===================

The top's units meet at these interfaces, so that they can be written and
tested apart.

.. list-table::
   :header-rows: 1
   :widths: 18 72

   * - Unit
     - Ports and rules
   * - ``pfp_reset_sync``
     - ``clk``, ``rst_pin_n``, ``test_mode`` in. ``rst_async_n`` (asserted with
       the pin, released after two edges, the pin itself in ``test_mode``) and
       ``rst_sync_n`` (``rst_async_n`` through two plain flops) out. One per
       domain.
   * - ``pfp_sync``
     - two-flop level synchronizer of plain flops: ``clk``, ``rst_n``
       (synchronous), ``d`` in, ``q`` out
   * - ``pfp_clock_mux``
     - ``clk_func``, ``clk_test``, ``test_mode`` in, ``clk_out`` out
   * - ``pfp_clock_gate``
     - ``clk``, ``enable``, ``scan_en`` in, ``gclk`` out, around
       ``ICGx1_ASAP7_75t_R`` (``ENA``, ``SE``, ``CLK``, ``GCLK``)
   * - ``pfp_reg_port``
     - register side: ``clk_reg``, ``rst_reg_async_n``, ``rst_reg_sync_n`` and
       the ``reg_`` pins. Core side: ``clk_core``, ``rst_core_async_n``,
       ``rst_core_sync_n``, ``core_req`` (one-cycle pulse per request),
       ``core_we``, ``core_addr[13:0]``, ``core_wdata[31:0]`` (stable from
       ``core_req`` until ``core_done``), ``core_done`` in (one-cycle pulse when
       the access is finished), ``core_rdata[31:0]`` in (valid with
       ``core_done``). There is one ``core_req`` per host request, also
       across a reset of either side.
   * - ``pfp_snapshot``
     - core side: ``clk_core``, ``rst_core_async_n``, ``rst_core_sync_n``,
       ``copy_we``, ``copy_addr[5:0]``, ``copy_x[63:0]``, ``copy_z[63:0]``,
       ``copy_done`` (one-cycle pulse after the last write, sets the full
       flag), ``snap_full`` out (high from ``copy_done`` until the release has
       been seen, cleared by the core reset). Read side: ``clk_rd``,
       ``rst_rd_async_n``, ``rst_rd_sync_n`` and the ``snap_`` pins.

Each macro is instantiated in one wrapper only (``pfp_tableau_bank``,
``pfp_snapshot_bank``). Internal state that no reset clears, the SRAM and
register file contents, is written only under ``rst_sync_n`` timing, so a write
that has been accepted inside the block completes whole.


Reference vector files
======================

The reference model writes test cases to ``tests/cases/*.hex`` for
``$readmemh``, one 32-bit word a line, in this order:

.. list-table::
   :header-rows: 1
   :widths: 28 60

   * - Offset
     - Content
   * - 0
     - 32'h50465031
   * - 1
     - S
   * - 2
     - seed
   * - 3
     - N, the number of LAYER commands in the batch
   * - 4 to 4+N-1
     - layer index of each LAYER command. The batch is one BATCH_START, the N
       LAYER commands and one BATCH_END.
   * - next 8,192
     - the whole tableau, word ``k`` of row ``r`` of layer ``L`` at
       ``512*L + 4*r + k`` from the start of this block (row bits
       ``32k+31`` down to ``32k``)
   * - next N*W*8
     - the expected correction words in order, each 256-bit word as eight
       32-bit words, least significant first
   * - next 8S*4
     - the expected snapshot of each shot ``s``: ``x[31:0]``, ``x[63:32]``,
       ``z[31:0]``, ``z[63:32]``

The files are generated by ``model/make_cases.py``.
