==============================
Galaxite-PFP integration notes
==============================

Galaxite-PFP is delivered as one block, ``pfp_top``, for one 64-qubit group,
and the chip places four copies. Each copy contains eight instances of the
hardened shot tile ``pfp_tile``. The block abuts the waveform sequencer on its
north edge, takes register traffic on its west edge and has its test pins on
the south edge. These notes give what the chip team needs to place, connect
and test it. Ports, formats and reset behaviour are given in the interface
specification, and sizes and budgets in the specification.


The tile as a hard macro
========================

- The tile is instantiated in the RTL of the top without parameter overrides.
  ``SHOTS_PER_TILE`` comes from ``rtl/pfp_params.vh`` at both levels, and the
  ID register reports it. A change of that value means hardening the tile
  again and rebuilding the top.
- The instances are ``u_tile0`` to ``u_tile7``. Instance ``u_tile<t>`` has
  ``tile_id`` tied to ``t = 2p + side``, with pair ``p`` from 0 (north) to 3
  and side 0 for the left column.
- The left column is placed unmirrored (R0) and the right column mirrored
  about the vertical axis (MY), so that both face the spine. Mirrored copies
  are placed on the routing tracks.
- The tile routes signals on M1 to M6, and its power grid ends in M6 straps,
  which are its power pins. The top's M7 straps drop onto them. No top signal
  is routed over a tile.
- The tile's timing views are Liberty files at SS, TT and FF. Each view is
  written in its own session from a constraint file without a driving cell,
  since a driving cell on the clock port would be counted into every arc and
  hide hold at the top.
- The setup and hold checks at the tile's inputs are timed again after the
  view is written, with the 5% derates on, and stored as tables over the
  input slew from 0 to 320 ps. Every input carries a 320 ps slew limit, the
  top's own limit. OpenSTA's model writer leaves out the derates and takes an
  ideal input slew, and its view passed row inputs of tile 7 at +5.4 ps that
  flat timing read at -62.0 ps. With the tables, the same top reads -67.2 ps.
- The output arcs (clock to ``rdo_data`` and ``scan_out``) are scaled by the
  early derate in the FF view and by the late derate in the SS view, since
  the model writer leaves the derates out there too and the top derates no
  arc of a macro. Without it, hold from ``rdo_data[106]`` into the gather
  register read 176.4 ps at FF against 168.3 ps on the tile's own path. A
  view holds one table for both checks, so hold at SS out of the tile reads
  about 10% late through the SS view. Flat timing judges that case.
- The top is timed against the tile's views, and our own flat timing script
  checks the paths across the tile boundary. The tile is closed with some
  hold margin to cover the difference between the two.


Clocks, resets and host rules
=============================

- ``clk_core``, ``clk_rd`` and ``clk_reg`` are asynchronous to one another.
  The block assumes no phase or frequency relation between them beyond their
  periods.
- The scan clocks are low in ``func``. The functional clocks are not used in
  the test modes, since the clock multiplexers select the scan clocks.
- ``test_mode`` is a static control. It is changed only while the scan and
  functional clocks at the block are stopped.
- The hosts of the three ports must keep the rules of the interface
  specification. Two of them are easy to miss. The command host holds a
  command unchanged until it is accepted, and the register host drops
  ``reg_req`` while ``rst_reg_n`` is low. After a core reset the register
  host also loads again every tableau row that was not acknowledged before it.


Scan and test
=============

- Both test modes set ``test_mode`` to 1. ``scan_en`` is 1 in shift and 0 in
  capture.
- Each of the 39 chains runs from a ``scan_in`` bit to the ``scan_out`` bit of
  the same number, in the order given in the interface specification.
- Shift runs at 100 MHz. Pair ``p`` shifts on ``clk_scan<p>``, which rises 2.5p
  ns after ``clk_scan0``, and the top shifts on ``clk_scan0``. The stagger is
  part of the design and the tester must keep it.
- In capture, each pattern pulses one scan clock and keeps the other three
  low. ATPG is set up to generate patterns for one clock at a time. The
  capture timing holds only under this rule.
- No chain crosses a phase, and the block has no lockup latches. A chain that
  the chip stitches across phases needs a ``DLLx1`` lockup latch at the
  crossing.
- In ``test_mode`` the reset synchronizers are bypassed, so ATPG controls each
  domain's reset from its pin.


Pin orders
==========

Tile
----

Every tile pin is on the east edge, in the spine's bit order. The pins of
frame bit ``b`` (``row_data[4b]`` to ``row_data[4b+3]`` and ``rdo_data[b]``)
sit together, and the frame bits follow one another along the edge, so each
frame bit forms one horizontal band through the tile. The clock and control
pins are near the middle of the edge and the scan pins are grouped. Because
the right column is mirrored about the vertical axis, the order from north to
south is the same in both columns.

Top
---

The north edge follows the waveform sequencer's pin order. From west to east
it holds these groups, and every bus within a group runs in index order from
bit 0:

#. ``clk_rd``, ``rst_rd_n``
#. ``snap_rd_en``, ``snap_addr``, ``snap_release``, ``snap_rd_valid``,
   ``snap_avail``, ``snap_x``
#. ``cmd_valid``, ``cmd_ready``, ``cmd_data``
#. ``clk_core``, ``rst_core_n``
#. ``corr_valid``, ``corr_ready``, ``corr_data``
#. ``snap_z``

Since ``corr_data`` is qubit-major, each qubit's four correction bits are
adjacent on the edge, with qubit 0 at the west end. The snapshot's x and z
words stand at the two ends of the edge, above their macros.

The west edge holds, from north to south, ``clk_reg``, ``rst_reg_n``,
``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr``, ``reg_wdata`` and
``reg_rdata``, beside the tableau head. The south edge holds, from west to
east, the chains of tiles 6, 4, 2 and 0 (``scan_in`` and ``scan_out``), then
``test_mode``, ``scan_en``, ``clk_scan0`` to ``clk_scan3`` and the top chains
32 to 38, then the chains of tiles 1, 3, 5 and 7. Tile ``t`` has chains ``4t``
to ``4t+3``, and each chain's two bits stand side by side in chain order. The
chains of each column stand on its side of the spine, the southmost pair
outermost.


Open items
==========

- The tile and outline sizes in the specification are derived from the tile's
  first synthesis. They hold until the tile's placement confirms them, and
  the spine's width is set from the first top global route.
- The IR figures rest on estimated macro power and on typical-only SRAM
  views, so they are estimates until measured.
