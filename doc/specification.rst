==========================
Galaxite-PFP specification
==========================

Galaxite-PFP is the Pauli frame propagator for one 64-qubit group of the
control processor, and the chip carries four of them. For each shot of a
batch the block keeps a Pauli frame, multiplies it over GF(2) by the
symplectic matrix of each Clifford layer in turn, and adds a fresh random
Pauli twirl at each layer boundary. Before a layer is executed, the frame that
enters it is sent to the waveform sequencer as per-qubit pulse corrections.
The final frame of each shot is kept for readout correction.

The block is built in ASAP7 with a 1.125 GHz datapath clock. It runs one layer
for a batch of 64 shots every 32 cycles. We build it as two levels. The shot
tile (``pfp_tile``) is hardened once and placed eight times, and the top
(``pfp_top``) holds the tableau store, the row broadcast, the sequencer, the
pulse merge, the frame snapshot and the register port.


Function
========

A frame holds one x bit and one z bit for each of the 64 qubits, 128 bits in
all. Signs are dropped because a frame does not depend on them. A Clifford
layer is stored as its 128 by 128 symplectic matrix, and row ``r`` of the
matrix gives bit ``r`` of the next frame as the parity of the row ANDed with
the current frame.

A batch is handled by three commands:

- A batch start clears all frames and loads each shot's twirl generator from
  the SEED register and the shot index.
- A layer command applies a boundary (the current frame becomes the next frame
  XOR a new twirl), sends the new current frame of each shot as corrections,
  and then forms the next frame from the layer's matrix.
- A batch end applies a final boundary without a twirl and copies each shot's
  frame into the snapshot, where the readout processor reads it.

The twirl is one random Pauli per qubit per layer for each shot. It comes from
a 32-bit generator in each shot lane whose output is a nonlinear function of
its state, so that no fixed linear relation holds among the bits of one
layer's twirl (the plan review, finding R4). The bit-exact arithmetic and the
generator are defined in the interface specification, sections Frame
arithmetic and Twirl generator.


Levels and parameters
=====================

=====  ============  ========================  ==================================================
Level  Module        Cells                     Contents
=====  ============  ========================  ==================================================
tile   ``pfp_tile``  20,519 (first synthesis)  ``SHOTS_PER_TILE`` shot lanes with their twirl
                                               generators, shared control decode, group clock
                                               gates and the readout register
top    ``pfp_top``   about 20,300              tableau store, head and tap registers, sequencer,
                                               pulse merge and output FIFO, snapshot, register
                                               port, CSRs, reset and clock logic, eight tiles
=====  ============  ========================  ==================================================

``SHOTS_PER_TILE`` (written S) is defined once in ``rtl/pfp_params.vh``, which
both levels include. It is never overridden at an instance, because a hardened
block is placed without parameter overrides. The batch holds 8S shots and a
layer produces W = 4S correction words. A layer always takes 32 cycles, since
it has 32 row groups whatever S is.

S is set to 8. The first synthesis of ``pfp_tile`` at S = 8 gave 20,519 cells,
within the requirements' estimate of about 21,000 per tile, and S = 7 would
give about 18,000. Figures in this document are given for S = 8.

The top was first estimated at about 10,000 cells. Its first synthesis gave
20,092 standard cells besides the macros, 5,843 of them flops, and the plan
was corrected to about 20,300. Most of the flops are registers that the
broadcast and flow control need at full width:

=====================================  =====
Register                               Flops
=====================================  =====
head register (four 128-bit slots)     512
tap registers (four pairs)             2,048
correction FIFO and output registers   2,048
gather register                        256
=====================================  =====

These 4,864 flops come with a mux or clock-gate enable each, and the rest of
the cells are the slot muxes, the sequencer, the register port and the CSRs.
The sign-off size limit is a ceiling at about twice each level's estimate
(42,000 cells for the tile and 40,000 for the top).


Data flow
=========

Tableau store
-------------

Eight single-port SRAMs of 256 words by 128 bits (``fakeram_256x128``) hold
sixteen layers of 128 rows. Row ``r`` of layer ``L`` is placed in bank
``r mod 8`` at address ``16*L + r/8``, and SRAM bit ``i`` is row bit ``i``. A
layer is read as 32 row groups of four rows. Group ``g`` holds rows ``4g`` to
``4g+3``, which lie in banks 0 to 3 when ``g`` is even and in banks 4 to 7 when
``g`` is odd, all at one address.

Each bank is therefore idle on every other cycle of a layer. Register-port
reads and row commits are granted only in those idle cycles, and loading a
tableau does not stall the broadcast. Broadcast slot ``j`` (0 to 3) is a 2:1
multiplexer of banks ``j`` and ``j+4``.

Row broadcast
-------------

The four rows of a group (512 bits) are registered once at the head of the
spine (head register) and once more in the spine beside each tile pair (tap
register, 512 flops a pair). A tap drives both tiles of its pair, so that no
row wire runs further than a tile's width past its last register. Both row
registers are clock-gated by the row valid bit, so the rows hold still between
layers and the product arrays do not toggle.

Control travels in its own registered pipeline beside the rows. ``boundary``
and ``twirl_en`` reach the tile one cycle ahead of the rows they precede,
because the boundary must update the current frame on the edge before those
rows are used. ``row_valid``, ``row_group`` and the readout select wait one
cycle at the SRAM stage and arrive in the same cycle as their rows (the plan
review, finding R2).

Shot lane
---------

Each lane holds one shot's current frame ``F_cur``, next frame ``F_next`` and
twirl ``T`` (128 bits each) and a 32-bit twirl generator. With the four extra
flops of the frame tail (see `Layer boundary`_) a lane has 420 flops. In
every cycle of a layer the lane forms the four products
``parity(row_j & F_cur)`` and writes them to bits ``4g`` to ``4g+3`` of
``F_next``.

``F_next`` is not cleared at a batch start. A valid bit for each group, common
to all lanes, makes the group read as zero until its rows are written in the
batch, so that no clear gate follows the parity trees.

The generator adds four bits a cycle to ``T`` in the same group order. Its
refill starts on the edge that consumes ``T`` and stops when ``T`` is full, so
``T`` is full one cycle before every boundary (the plan review, finding R3).
The twirl stream therefore depends on the seed and the shot only, never on
command timing.

``F_cur``, ``F_next`` and ``T`` are written in four-bit groups through clock
gates. The group enables are common to all lanes, so one gate for each group
serves the whole tile. That is 32 gates for each of the three registers and
one for the tail, 97 in all, and each lane's generator has one more. The reset
of ``F_cur`` goes through its gates as well.

The first synthesis gave 3,527 flops and 105 clock gates for the tile. These
are eight lanes of 420 flops, the 128-bit readout register and the shared
control.

Layer boundary
--------------

At a boundary the lane loads ``F_cur <= F_next ^ T``. In back-to-back layers
the boundary falls on the edge that would write group 31, so bits 124 to 127
are taken straight from the parity trees. This path from the tap register
through the AND and seven XOR levels into ``F_cur`` must close in one cycle.

We hold bits 124 to 127 of ``F_cur`` in two sets of four flops and read their
XOR (``tail_base ^ (tail_tree & tail_tree_used)``). At a back-to-back boundary
the parity trees load ``tail_tree`` directly and ``tail_base`` takes the twirl.
The boundary path is thus one AND and seven XOR levels, with neither the twirl
XOR nor a gate after the trees. At any other boundary ``tail_base`` takes
``F_next ^ T`` like the other groups and ``tail_tree`` is not used. The XOR on
the read side sits in front of the next layer's products, which start from a
flop and have the whole cycle.

The time available inside the tile is the period less the setup uncertainty
and the input budget, 888.8 - 27 - 150 = 711.8 ps. At SS the path with the
twirl XOR needs about 770 ps in RVT (the plan review, finding R12), so the
product arrays are mapped to LVT, and SLVT is kept for the worst endpoints
within the 28% limit on SLVT cells. The final boundary of a batch loads
``F_cur <= F_next`` with no twirl.

Readout and pulse merge
-----------------------

The corrections of a layer are the frames that enter it. ``F_cur`` holds them
unchanged for the 32 cycles of the layer. Word ``w`` is read from lane
``w mod S`` of both tiles of pair ``w / S`` (integer division) in the same
cycle. The left tile of a pair holds the even shots and the right tile the odd
shots, so word ``w`` carries shots ``2w`` and ``2w+1``.

Each tile registers its 128-bit output and drives zero when it is not
selected. The top ORs the four tiles of each column and registers the 256 bits
at the spine head (gather register). The pulse merge maps the ``x`` bit of
each qubit to a rotation-phase negation and the ``z`` bit to a virtual-Z
offset of pi, in the waveform sequencer's pin order.

Flow control
------------

Correction words are never dropped. The sequencer issues a readout word only
against a free FIFO entry (credit). A credit taken by a word issued at edge
``t`` can be used again at edge ``t+8``:

- five edges to the gather register (SRAM stage, head, tap, tile output and
  gather)
- one edge into the output register
- one edge for the pop with ``corr_ready`` high
- one edge to update the credit count

Eight credits therefore keep one word a cycle flowing. The FIFO is two output
registers and six entries of 256 bits, 2,048 flops in all. The two output
registers take turns at driving ``corr_data``. A pop hands the port to the
other register, and the oldest waiting word is loaded into an empty output
register on the next edge from state that is already registered. So
``corr_ready``, which arrives 355 ps into the cycle, reaches only the select,
the two valid flags and the credit count, and none of the 512 data enables. In the RTL its
depth is ``READ_DELAY + 3``, with ``READ_DELAY`` = 5 edges from issue to the
gather register. A stage that placement adds to that path raises
``READ_DELAY``, and the depth and the latency follow.

The next boundary waits only until the last word of the current layer has been
issued. The tile reads word 31 on the same edge as the boundary and still takes
the old ``F_cur``. With ``corr_ready`` high a layer follows every 32 cycles,
and a stall of any length delays the next boundary instead of losing a word
(the plan review, finding R1).

Frame snapshot
--------------

Two 64 by 64 two-clock register files (``fakeregfile_64x64``) hold the final
x frames and z frames, one word per shot. A batch end reads each correction
word twice through the readout path and writes one shot per cycle on
``clk_core``, always with every mask bit set. The readout processor reads them
on ``clk_rd``.

The core side sets a full flag one edge after the last write and clears it
when it sees the reader's release level. The next copy waits until that level
has returned to zero, so that a late release cannot clear the flag of the next
snapshot. The read side clears its available flag on the edge that takes the
release and sets it again only after the synchronized full flag has been seen
low and then high, so that a reader polling ``snap_avail`` cannot mix two
batches (the second review, case 1). The release level has no reset.

Macro models
------------

The platform's simulation models of both macros OR written data into the old
word, and the register file's model has the wrong ports. Simulation therefore
uses the project's own models in ``sim/`` (the plan review, finding R13). In
them a write replaces the word, a tableau read of the address being written
returns the old word, and a read output holds while its enable is low. Each
macro is instantiated in one wrapper only (``pfp_tableau_bank``,
``pfp_snapshot_bank``).

Sequencer
---------

Commands arrive as 32-bit words on the ``cmd_`` port. The opcode selects a
batch start, a layer or a batch end. The sequencer keeps a batch-open state
and accepts a command only when the block can start it. Commands that are
unknown or out of order are accepted at once, set an error flag and are
dropped, so the command port cannot hang (the plan review, finding R6).

The host holds a command stable until it is accepted. The sequencer registers
it in a look-ahead register and decodes it there, and ``cmd_ready`` comes from
a flop only (the second review, case 5). The decision is made two edges ahead
of the boundary, so that a LAYER in a sustained run is accepted at the edge
that issues the previous layer's row group 31 and its boundary is issued one
edge later. The prediction counts the credits of the previous layer's last
words, and this is the one place where ``corr_ready`` reaches the command
logic, through the returned credit and into a flop. The look-ahead lowers the
command rate, which stays far above what layers need. The rate and the
acceptance rules are given in the interface specification, section Command
port.

Register port
-------------

The register port is a four-phase request and acknowledge port on
``clk_reg`` with a 14-bit word address and 32-bit data. Addresses below 0x2000
reach the tableau, and addresses from 0x2000 reach the control and status
registers.

The register side holds the request fields and raises a request level, which
crosses to ``clk_core`` through two flops. The core copies the held fields
into its own flops when it takes the request and returns an acknowledge level
the same way. A new request starts only when the returned acknowledge is low.
The core also synchronizes the register domain's reset, so that it takes
nothing while the register side is in reset.

A tableau row is written as four 32-bit words, staged and committed as the
interface specification describes (section Tableau address map). A row whose
staged words are incomplete is not written, and an error flag is set instead
(the second review, case 4). A tableau access takes about four core cycles,
including the wait for the bank's idle cycle.


Latency and throughput
======================

The table counts core edges from the edge that accepts a layer command.

====  =========================================================================
Edge  Event
====  =========================================================================
0     command taken from the look-ahead register
1     issue of the boundary, ``twirl_en``, the group 0 address and readout word
      0, and a credit taken
2     SRAM read, ``boundary`` in the head register
3     head register holds the rows of group 0 with ``row_valid``, ``row_group``
      and the readout select, ``boundary`` at the tap
4     tile applies the boundary, tap holds the rows of group 0 and the readout
      select
5     tile writes group 0 of ``F_next``, ``rdo_data`` holds word 0
6     gather register (column OR) holds word 0
7     output register holds word 0, ``corr_valid`` high
====  =========================================================================

Word 0 of a layer is therefore presented seven edges after acceptance, which
leaves four edges of the specification's limit of 11 for stages that
placement may add. Counted from the edge at which an idle block first samples
the command, word 0 follows after nine edges. Throughput
is one layer per 32 core cycles, which is 28.4 ns a layer at 1.125 GHz. The
testbench measures both figures in its sustained run and fails when either
misses (the interface specification, section Measured figures).


Floorplan
=========

Measured values
---------------

The tile's size follows from its first synthesis, and every tile and outline
figure in this section is derived from the values below.

==================  ==================  ======================================
Quantity            Value               Source
==================  ==================  ======================================
``SHOTS_PER_TILE``  8                   first synthesis of ``pfp_tile``
Tile cells          20,519              first synthesis of ``pfp_tile``, clock
                                        gates included, before scan
Tile cell area      2,815 um\ :sup:`2`  first synthesis of ``pfp_tile``
==================  ==================  ======================================

Tile
----

The tile is placed at 54% utilization because its routing, not its cells,
limits it. Scan insertion replaces each of the 3,527 flops by a larger scan
flop, which adds 257 um\ :sup:`2`, and we allow 2% more for tap cells, port
buffers and repair. The core area is thus (2,815 + 257) x 1.02 / 0.54 = 5,803
um\ :sup:`2`. With the aspect ratio of 2.5:1 (tall) held for the die and a
core margin of 1.08 um, the core is 47.5 um wide and 122.0 um tall, and the
die 49.7 by 124.2 um.

The tile has 699 signal ports, and all of them sit on the east edge, which
faces the spine. Along 122 um that is 0.175 um a pin, or about 3.6 tracks of
M4 (48 nm pitch) a pin. The pins use the horizontal layers M4 and M6. The pins
of frame bit ``b`` (the four row slots and the readout bit) are placed
together, so that each frame bit forms one horizontal band through all lanes.

Inside, the eight lanes are vertical strips of about 5.9 um, and each frame
bit is a horizontal band of 122 / 128 = 0.95 um, about three and a half cell
rows. A row bit enters at its band and crosses the lanes, and the parity trees
run vertically inside a lane. Signals use M1 to M6, and the tile's power grid
ends on M6.

Top outline
-----------

The top is about 148 um wide and 731 um tall. From north to south it holds:

- a north band with the command, correction and snapshot pins, the pulse
  merge, the sequencer and the two snapshot macros
- the tableau head, two rows of two facing bank pairs
- two columns of four tiles with the spine between them
- the test pins on the south edge

The register port sits on the west edge beside the head.

The width is set by the tile columns, since a tile (49.7 um) is wider than two
banks of 16.72 um and a 10 um channel. Two tiles, a spine of 42 um and 3 um on
each outer side make 147.4 um, which is rounded up to 147.7 um, a whole
number of 0.432 um (placement sites and M5 tracks). The spine takes the
rounding and is 42.4 um. At the head each column holds two banks, which leave
a channel of 16.2 um between them. Bank pair ``j`` holds bank ``j`` (mirrored,
pins east) and bank ``j+4`` (pins west), and the channel holds slot ``j``'s
multiplexer, head register and the SRAM hold buffers.

===========================================================  =====
Height budget                                                um
===========================================================  =====
north band                                                   40
two rows of banks, 84 um each                                168
gap between the bank rows and gap under the head, 4 um each  8
four tiles, 124.2 um each                                    496.8
three gaps between tiles, 4 um each                          12
south band                                                   6
rounding to whole cell rows                                  0.4
total                                                        731.2
===========================================================  =====

The left tile column is placed unmirrored (R0) and the right column mirrored
about the vertical axis (MY), so both face the spine with the same pin order
from north to south.

Spine
-----

The spine between the tile columns is the block's trunk. It is not a channel,
so the 10 um limit on channels does not apply to it. It carries these vertical
signals:

=============================================  =====
Signals                                        Count
=============================================  =====
rows of the broadcast                          512
readout, one 128-bit OR chain for each column  256
tile scan chains, in and out                   64
tile seed                                      32
tile control and reset                         15
total                                          879
=============================================  =====

The trunk runs on M5 (48 nm pitch) and M7 (64 nm pitch). A 30 um wide strip
has 625 + 469 = 1,094 tracks, of which about 690 remain after the power straps
and the router's derating, which is 23 usable tracks per um. The trunk thus
needs 879 / 23 = 38 um. The spine of 42.4 um gives about 975 usable tracks and
leaves about 11% spare. The first top global route with the tile abstracts
measures the spine's overflow, and the width is set from that.

A 10 um spine would give about 360 tracks before derating. The trunk cannot
move over the tiles instead, because a wire on M7 above a tile has no
horizontal signal layer below M8 on which to reach the spine, and M8 carries
power only.

Channels and pins
-----------------

The gaps between neighbouring tiles of a column are 4 um, within the
specification's limit of 10 um. No signal crosses them, since all tile pins
face the spine. Their width is set by the placement halo and the power straps.

The north edge carries 434 pins (the ``cmd_``, ``corr_`` and ``snap_``
interfaces and their clocks and resets) in the waveform sequencer's pin order,
because the sequencer abuts there. Along 147.7 um that is about 0.34 um a pin
on M5 and M7. The west edge carries the 83 register-port pins with ``clk_reg``
and ``rst_reg_n``, and the south edge the 84 test pins. The pin orders are
given in the integration notes, section Pin orders. Top signals use up to M7,
and M8 and M9 carry power only.


Clocks and modes
================

=====================  ========  ===========  ==========================================
Clock                  Period    Setup        Use
                                 uncertainty
=====================  ========  ===========  ==========================================
``clk_core``           888.8 ps  27 ps        datapath, sequencer, CSRs and the core side
                                              of both crossings
``clk_rd``             2.0 ns    60 ps        snapshot read port
``clk_reg``            4.0 ns    120 ps       register port
``clk_scan<p>``        10 ns     300 ps       shift and capture only, ``p`` from 0 to 3
=====================  ========  ===========  ==========================================

The three functional clocks are asynchronous to one another. Hold uncertainty
is 8 ps for all clocks, and timing uses 5% derates early and late on cells
and nets. Setup and hold are met at SS (0.63 V, 100 C) and hold at FF, in
all modes.

===========  =============  ===========  =====================================
Mode         ``test_mode``  ``scan_en``  Clocks
===========  =============  ===========  =====================================
``func``     0              0            ``clk_core``, ``clk_rd``, ``clk_reg``
``shift``    1              1            ``clk_scan<p>`` rising at 2.5p ns
``capture``  1              0            one scan clock per pattern
===========  =============  ===========  =====================================

Each tile pair and each top clock domain has a test clock multiplexer
(``pfp_clock_mux``). In ``func`` the pairs and the top's core logic take
``clk_core``. In the test modes pair ``p`` takes ``clk_scan<p>`` and all top
flops of all domains take ``clk_scan0``. The top thus shifts with pair 0. The
tile therefore has one clock pin in all modes, and its timing views stay
valid at the top. In the tile's own constraints the clock on that pin is
``clk_core`` in ``func`` and ``clk_scan`` in the test modes.

Clock gates are ``ICGx1`` cells behind the ``pfp_clock_gate`` wrapper, with
their test enable on ``scan_en``. The tableau banks are clocked about 60 ps
early, since their read path has about 500 ps of slack, and their write bus
gets its hold delay once ahead of the fan-out to the banks instead of at each
macro pin (the plan review, finding R10). The top's clock tree is balanced
against the tiles' internal insertion delay. Registers that launch into the
tiles or sit on a port path are kept near their domain's mean arrival,
because the tile pins and the port budgets count from it.

In the test modes all top flops take ``clk_scan0``, but the readout and
register trees are far shorter than the core tree. Their multiplexers
therefore have delay buffers on the scan clock input, sized once the tree is
built, so that the three top trees arrive together in ``shift`` and
``capture``. The functional clocks do not pass through these buffers.

Clock crossings are limited to these:

- the register port's request and acknowledge levels, with the held request
  fields
- the register domain's asynchronous reset, synchronized into ``clk_core``
- the snapshot's full and release flags
- the three reset inputs, with the core reset also synchronized into
  ``clk_rd`` for the snapshot port

Every level crosses through two plain flops (``pfp_sync``) that have no reset,
so each side keeps seeing the other side's state through a reset of its own.
The snapshot macros themselves carry the frame data from ``clk_core`` to
``clk_rd``.


Resets
======

Each functional domain has its own active-low reset pin (``rst_core_n``,
``rst_rd_n``, ``rst_reg_n``). No scan flop has an asynchronous reset, and all
logic takes a synchronous reset from its domain's reset synchronizer
(``pfp_reset_sync``):

- Two non-scan ``DFFASRHQNx1`` flops give ``rst_async_n``. The cell has only a
  QN output, so the pin resets the first flop and sets the second. The output
  is asserted as soon as the pin falls and released two edges after the pin
  rises. In ``test_mode`` a multiplexer passes the pin straight through.
- Two plain flops after it give ``rst_sync_n``, which asserts and releases on
  clock edges. Every synchronous reset of the domain uses ``rst_sync_n``, so an
  assertion close to a clock edge cannot reset part of a captured address or
  command (the second review, case 2).
- ``rst_async_n`` only gates the handshake outputs at the pins and the accept
  strobes of the ports (command acceptance, correction pop, register request
  and acknowledge, snapshot read and release). No port completes a transfer
  from the first edge at which its reset pin is low (the plan review, finding
  R7). The core sides of the register port and of the snapshot act on the
  timed reset only.
- The snapshot port is read on ``clk_rd`` but shows state of the core, so
  ``rst_core_n`` has a second synchronizer on ``clk_rd``. Its ``rst_async_n``
  closes the port (``snap_avail``, read and release acceptance) as soon as the
  core reset pin falls, and its ``rst_sync_n`` keeps ``snap_avail`` low until
  the cleared full flag has crossed.
- SEED, ``ROW_INCOMPLETE`` and the tableau staging hold only what register
  accesses wrote. They are cleared by the register domain's reset, as
  synchronized into ``clk_core`` for the register port, and a core reset
  keeps them. The acknowledge of an access can reach the host after a core
  reset has begun, and the reset must not undo that access.

The tiles take ``rst_n`` from a flop in each tap, one edge after the rest of
the top, so the reset net never crosses the spine unregistered. What each
reset clears and keeps, what the ports do during and after it, and each
reset's minimum length with its derivation are given in the interface
specification, section Resets.


Scan and test
=============

Both levels use full scan with ``SDFH`` flops, and the clock gates take
``scan_en`` on their test enable. The tile has four chains of about 882 flops,
and the top has seven chains of about 840 flops, about 5,900 flops with the
FIFO. All 39 chains end at top ports (the interface specification, section
Top ports, gives the numbering). Each tile chain starts in a plain flop at
the top, clocked by its pair's clock mux, and then runs through the tile
straight to its top port. The head flop gives the pair's scan clock a
register at the top, so the tester's timing at ``scan_in`` counts from the
pair's clock tree like every other port. Without it the tiles missed hold
at their scan inputs by about 1 ns in shift, the depth of the top's tree
plus the tile's own insertion delay. No chain crosses a phase and no lockup
latch is needed. A chain that is later stitched across phases gets a
``DLLx1`` lockup latch.

The chains are stitched by place after global placement. At the top they
are ordered again once the clock tree exists: each chain keeps its flops and
ports, and its flops are taken leaf by leaf, so that most steps join flops
on one leaf of the tree and need no hold delay. The leaves of one functional
domain stay together, so a chain passes from one domain's tree into
another's at most twice.

The chain description in ``scan/`` is generated from the tile's placed
database and from the top's final database by
``flow/common/chain_description.tcl``. For each chain it gives the ports,
the length, the scan clock, the inversion from ``scan_in`` to ``scan_out``
and the flop order. ``SDFHx1`` has only a QN output, so each stage inverts.
The script fails when a chain is broken, a scan flop is in no chain, or a
chain changes phase without a lockup latch.

Shift runs at 100 MHz in four phases, with ``clk_scan<p>`` rising at 2.5p ns.
The first phase moves the top and pair 0, about 5,900 + 2 x 3,527 = 12,950
flops, and each other phase moves one pair, 7,054 flops. Each phase boundary
is a hold check. The shift constraints time each boundary, and the
shift simulation runs with the real stagger.

``scan_en`` and ``test_mode`` reach about 6,000 pins. Each is a buffered
tree built right after global placement, with one branch for each tap, bank
pair and tile pair and one for the north band, and no buffer more than
40 um from its farthest load. The trunk runs down the middle of the spine.
The trees' buffers are kept from later repair, so the ECO has no slew of
its own to mend on them. Both signals are static within a mode and are held
by case analysis in the mode constraints. The tester changes ``scan_en``
only between the last shift edge and the capture pulse, a whole scan period
apart, against an insertion delay under 1 ns.

The tester's timing at the ports is the same in both test modes. It changes
every input, functional ports and resets included, within 2 ns after the
rising edge of the port's phase clock, and it strobes every output once,
2 ns before the next rising edge. An output thus has 8 ns to settle and
only has to hold until that strobe, so its minimum and maximum external
delays are both 2 ns. Inputs keep a minimum delay of 0. A neighbouring
block that captures these outputs on the same scan clock edge needs its own
hold budget, which the integration notes give.

In capture, each pattern pulses one scan clock and holds the other three low.
The four scan clock pins are driven separately, and pulsing them together
would leave paths between them with only the 8 ps of hold uncertainty as
margin (the second review, case 3). A path between two phases is still tested
for stuck-at faults, because its launching flop is set by shift and only the
capturing clock has to pulse. The rule costs patterns, not coverage.

A capture simulation (``tests/capture``) runs the routed netlists of both
levels with the shift simulation's delays at the fast corner. Each pattern
loads random bits into every chain with the real stagger, drops
``scan_en``, pulses one scan clock alone, raises ``scan_en`` and unloads the
chains while the next pattern loads. The functional inputs hold fixed random
values for each pattern. A flop that gets the edge must capture the value
that its D, SE and SI pins had settled to before the edge, which is what the
netlist gives without delays. Every other flop must keep its loaded bit and
see no clock edge, and each clock gate must pass the pulse exactly when its
settled enable is high. The SRAM models take their Liberty clock-to-output
delay and random contents before each capture, so the checks of the flops
behind them rest on those models. On ``top-route-15`` and ``top-route-17``
every capture passed, with all 34,094 flops checked after each pulse on
``top-route-17``, and pulsing ``clk_scan1`` together with ``clk_scan0``
failed with 4,130 errors on ``top-route-15``.

``checks/phase_hold.tcl`` reports the worst hold at each phase boundary from
sign-off's own ``shift`` results. The boundaries form a star of the top
against each pair, since no path runs between two pairs. On
``top-route-15`` the tightest was pair 0 into the top at FF, +11.1 ps from
``u_tile0/rdo_data[119]`` into the gather register.


Power
=====

The tile's grid has M1 and M2 rails, M5 straps, and M6 straps that are also its
power pins. The top drops M7 straps onto the tiles' M6 straps, and M8 and M9
carry the current from the bumps. Bumps sit on a 50 um grid over the whole
block with VDD and VSS alternating. Each rail thus has one bump per 5,000
um\ :sup:`2`, or about 22 bumps per rail over the top's 108,000 um\ :sup:`2`.
Each bump is modeled as source points on its rail's M9 straps under its pad,
whose size the power grid script states and which is at most half the pitch.
Because M8 and M9 carry no signals, their straps are as wide as the cut rules
allow over the head and the tiles.

The top's own rows take M1 and M2 rails and M5 straps in VDD and VSS pairs
every 5.4 um. Rows stop at the macro halos, where a row end can lie up to
5 um past the last pair, so each end more than 1 um past a pair gets a pair
of its own just inside it. The snapshot macros are 8.4 um wide and would be
crossed by one strap of each net, so they get M5 straps every 1.08 um.

The specification's limit is 3% static drop per rail at 1.25 times the higher
of two loads, and the drops of the two levels add. The loads are the
testbench's sustained run of back-to-back random layers and the shift of
random patterns at 100 MHz. Sign-off measures each level at 1.0 times the
functional workload. The sum of the two measured drops must therefore stay
under 3 / 1.25 = 2.4%, and we share it out as follows:

=====  ==============  =============
Level  Measured limit  At 1.25 times
=====  ==============  =============
tile   0.4%            0.5%
top    2.0%            2.5%
sum    2.4%            3.0%
=====  ==============  =============

The tile's share is small because its current only crosses from its M6 pins
down to M1 over straps about 10 um apart. The top's current spreads from
sparse bumps down through M9, M8 and M7 (the plan review, finding R8). A
first estimate on the placed top sizes the M7 to M9 straps before routing, and
the split is revisited only with measured figures. The shift load is estimated
from the shift simulation's activity by our own script and held to the same
split.

Each tableau macro counts 3.5 mW and each snapshot macro 0.8 mW. Figures that
rest on these values, or on the typical-only SRAM views, are estimates and are
marked as such wherever they are reported.

Static drop in the grid scales with the current, so a drop at 1.25 times a
load is 1.25 times the drop at 1.0 times (checked on the tile, 1.2497 and
1.2502). ``checks/ir_table.py`` adds the levels at 1.25 times the higher load
of each level. On ``top-route-17`` the higher load was the shift load for
the tile (2.51 against 2.09 mW) and the workload for the top (91.6 against
54.0 mW):

=====  ====  ==========  =========  ===================
Level  Rail  Workload    Shift      1.25 times higher
=====  ====  ==========  =========  ===================
tile   VDD   0.231%      0.052%     0.065%
tile   VSS   0.221%      0.051%     0.064%
top    VDD   1.739%      0.679%     2.174%
top    VSS   1.865%      1.950%     2.331%
sum    VDD   1.970%      0.731%     2.239%
sum    VSS   2.086%      2.001%     2.395%
=====  ====  ==========  =========  ===================

The top's figures and the sums are estimates. Taking the worse of the two
loads at each level instead of the higher gives at most 2.714%, so the 3%
holds either way. The top's drop peaks at the west snapshot macro, about
35 um from the nearest VSS bump (``runs/ir-1.rst`` for the method).


Verification
============

The specification and the Python reference model (``model/``) come before the
RTL. The testbench is written from the specification by someone other than
the RTL's author. It keeps its own scoreboard and checks each correction word
and each snapshot. Its runs stay short, about 25 seconds of simulation
together, because the mutant check repeats them many times.

==================  ==============  ======================================================
Testbench run       Review items    Checks
==================  ==============  ======================================================
sustained workload  R1, R5          back-to-back random layers with ``corr_ready`` high,
                                    the two measured figures, activity for the power
                                    analysis
back-pressure       R1, R2, R3      ``corr_ready`` low for 1 to 10 cycles from every cycle
                                    of a layer, word 0 of a second and every word of a
                                    third back-to-back layer
register port       R13, C4         tableau load, read back and reload, every CSR, a row
                                    write against a running layer, ``ROW_INCOMPLETE``
snapshots           R13, C1, R4     two batches with snapshots, a reader polling
                                    ``snap_avail`` after a release, short batches over
                                    seeds that zero every LFSR field of every shot
commands            R6, C5          unknown and out-of-order commands, a layer in every
                                    cycle of a snapshot copy, commands held until accepted
resets              R7, C2, C4      each reset alone in live traffic and at its minimum
                                    length, all together, from a random start state and in
                                    every cycle of a transfer between clocks, an access in
                                    the first cycle after each reset
model cross-check   all data paths  the reference model's vector files, every word and
                                    snapshot compared
capture             test clocks     ``test_mode`` high with all four scan clocks on one
                                    waveform, a two-layer batch and its snapshot checked
==================  ==============  ======================================================

A second bench, ``tb/pfp_tile_tb.sv``, drives the tile at its own ports. Its
four runs check the clearing of the frames at a batch start and a reset, the
products and twirl of layers with random rows against the tile cycle rules,
and the readout select. It runs as an extra bench of the tile's sign-off
configuration, because the top never reads a frame between its clearing and
the next boundary.

R numbers are the findings of the plan review and C numbers the cases of the
second review. The design review lists both with their fixes.

Beyond the testbench we run:

- The reference model's own tests, and its twirl statistics (linear
  complexity by Berlekamp-Massey, the rank of layer blocks, the per-qubit
  Pauli frequencies) for the plan review, finding R4.
- A four-state Icarus simulation of ``pfp_top`` from an all-X start, which
  fails when any handshake output is unknown after reset.
- Mutants and coverage through the sign-off command. Mutants run from the
  first landing whose testbench passes, and coverage from RTL freeze.
- A shift simulation through all chains with the real stagger.
- Our own scripts for the targets that the sign-off command does not measure:
  flat timing across the hierarchy, the SLVT share, the hold-buffer area, the
  tile's utilization, the channel widths and the shift-load IR drop.


Sign-off
========

The sign-off command is configured in ``signoff/pfp_tile.toml`` and
``signoff/pfp_top.toml``. Each includes the locked limits file of the same
name. The tile is run whole first, then the top, which reads the tile as a
hard macro.

CI runs the lock, design and testbench checks on each landing, the flow
through global placement, the early check on each level, and a
script that holds the placed design to the floorplan and scan targets
(utilization, keep-outs, pin sides, macro orientation, chains and routing
layers). ``make signoff`` rebuilds both levels from a clean checkout to GDS and
runs the sign-off command and our own scripts. It takes hours and runs outside
CI.

The design is signed off when one such run gives a pass at both levels and our
own scripts pass. Until then each miss stands in ``signoff/pending`` with its
figure. No target is relaxed, and each timing exception carries its written
reason in the constraints.


RTL freeze
==========

The RTL is frozen at commit ``c8b990b``, the last commit that changed
``rtl/``. Coverage stood at 100% of lines and branches at both levels when it
was frozen. From here on an RTL change needs a reason from a report, a
review or a failing test, and CI runs the coverage check on every landing.
One change followed under that rule. The gate-level bench failed on both
top netlists at 2 ns, because the shot lane's twirl assertion fired on the
random start values of the tap registers before reset had acted. The
assertion now sits in the tile and is checked only once the tile's ``rst_n``
has been low for eight edges in a row, which a reset of the minimum length
gives and the random start of the five flops ahead of it cannot. It is read
only in simulation, so the netlists do not change.

A second change answers the top's sign-off report in shift, where hold from
``scan_in[26]`` to ``u_tile6/scan_in[2]`` missed by 1.062 ns at SS. The
scan clocks of pairs 1 to 3 reached no top register, so the port budgets
counted from the clock pins while the tiles captured a full tree later.
``pfp_top`` now registers each tile chain's input in a head flop on its
pair's clock (section Scan and test). The flops act only on the tiles' scan
inputs, which the tiles read only while ``scan_en`` is high.

The outlines at freeze are:

=======  =======================  =======================
Level    Die                      Core
=======  =======================  =======================
tile     49.14 x 122.85 um        46.98 x 120.69 um
top      146.448 x 725.76 um      144.288 x 723.6 um
=======  =======================  =======================
