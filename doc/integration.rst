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

At the time of writing no level has been built to layout. The sizes below are
planned ones.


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
- The tile's timing views are Liberty files at SS and FF. Each view is written
  in its own session from a constraint file without a driving cell, since a
  driving cell on the clock port would be counted into every arc and hide hold
  at the top.
- The top is timed against the tile's views, and our own flat timing script
  checks the paths across the tile boundary. The tile is closed with some
  hold margin to cover the difference between the two.


Clocks and resets
=================

- ``clk_core``, ``clk_rd`` and ``clk_reg`` are asynchronous to one another.
  The block assumes no phase or frequency relation between them beyond their
  periods.
- Each reset pin is asserted asynchronously and released inside the block on
  its clock. The clock of a domain must run while its reset is low, because
  all registers are reset synchronously.
- At power-up all three resets are asserted together and held for at least
  their minimum lengths, and they may be released in any order. A reset of one
  domain alone is allowed at any time.
- The scan clocks are low in ``func``. The functional clocks are not used in
  the test modes, since the clock multiplexers select the scan clocks.
- ``test_mode`` is a static control. It is changed only while the scan and
  functional clocks at the block are stopped.


Scan and test
=============

- Both test modes set ``test_mode`` to 1. ``scan_en`` is 1 in shift and 0 in
  capture.
- The block has 39 chains, each from a ``scan_in`` bit to the ``scan_out`` bit
  of the same number. Bits 0 to 31 are the tile chains (tile ``t``, chain
  ``c`` is bit ``4t+c``) with about 865 flops each, and bits 32 to 38 the top
  chains with about 840 flops each.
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

#. ``clk_core``, ``rst_core_n``
#. ``cmd_valid``, ``cmd_ready``, ``cmd_data``
#. ``corr_valid``, ``corr_ready``, ``corr_data``
#. ``clk_rd``, ``rst_rd_n``
#. ``snap_rd_en``, ``snap_release``, ``snap_addr``, ``snap_rd_valid``,
   ``snap_avail``, ``snap_x``, ``snap_z``

Since ``corr_data`` is qubit-major, each qubit's four correction bits are
adjacent on the edge, with qubit 0 at the west end.

The west edge holds, from north to south, ``clk_reg``, ``rst_reg_n``,
``reg_req``, ``reg_we``, ``reg_ack``, ``reg_addr``, ``reg_wdata`` and
``reg_rdata``, beside the tableau head. The south edge holds, from west to
east, ``test_mode``, ``scan_en``, ``clk_scan0`` to ``clk_scan3``, ``scan_in``
and ``scan_out``.


Open items
==========

- ``SHOTS_PER_TILE`` is set to 7 or 8 after the tile's first synthesis. With
  7, a batch holds 56 shots and a layer produces 28 correction words, while a
  layer still takes 32 cycles. The waveform sequencer and the readout
  processor can read S from the ID register.
- The tile's size and the top's outline follow from that synthesis, and the
  spine's width from the first top global route.
- Stages that placement adds to the readout loop each add a FIFO entry and a
  cycle of latency, within the specification's limit of 11 cycles.
- The IR figures rest on estimated macro power and on typical-only SRAM
  views, so they are estimates until measured.
- The register port has no fixed latency, and a host waits for the
  acknowledge.
