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


Outline and layers
==================

==============  ======================  ==========  ==================
Level           Die (um)                Area (um2)  Limit (um2)
==============  ======================  ==========  ==================
``pfp_tile``    49.14 x 122.85          6,036.8     6,100
``pfp_top``     146.448 x 725.76        106,286.1   107,000
==============  ======================  ==========  ==================

The core of each level is inset by 1.08 um from its die. The block routes
signals on M1 to M7 everywhere, and M8 and M9 hold its power straps over the
whole die, so the chip routes nothing across the block. The abstract LEF
blocks every layer that the block uses over its whole outline.


Power and bumps
===============

The block is fed from bumps on a 50 um grid over its whole area, with VDD
and VSS alternating, so each rail has one bump per 5,000 um2. Each bump is
taken as a 16 um pad on the M9 straps of its rail. The bump positions that
sign-off used are in ``signoff/pfp_top.bumps.toml``, which
``flow/pfp_top/bumps.tcl`` generates from the floorplan. The chip's bump
map must put a bump of the same rail within the same pad of each of these
points, or the drop figures below do not hold.

The static drop limit of 3% per rail at 1.25 times the higher load is shared
between the levels: 0.4% for the tile and 2.0% for the top at 1.0 times the
workload. The measured figures of both loads are in the specification,
section Power. They are estimates, because the SRAMs are counted at 3.5 mW a
tableau macro and 0.8 mW a snapshot macro, and their timing views are
typical only.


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
  periods. Each clock may run at its rated period or up to three times
  slower, and the minimum reset lengths count cycles of the clock as it runs.
- The scan clocks are low in ``func``. The functional clocks are not used in
  the test modes, since the clock multiplexers select the scan clocks.
- ``test_mode`` is a static control. It is changed only while the scan and
  functional clocks at the block are stopped.
- Each reset pin must stay low for at least eight cycles of its domain's
  clock: 7.2 ns for ``rst_core_n``, 16 ns for ``rst_rd_n`` and 32 ns for
  ``rst_reg_n``, with the clock running. The resets may be released in any
  order, and each domain may be reset alone at any time. The interface
  specification, section Resets, gives what each reset clears.
- The snapshot port closes as soon as ``rst_core_n`` falls, since the
  snapshot belongs to the core domain. The readout host sees ``snap_avail``
  fall and may see it return only after the next batch end.
- The hosts of the three ports must keep the rules of the interface
  specification. Two of them are easy to miss. The command host holds a
  command unchanged until it is accepted, and the register host drops
  ``reg_req`` while ``rst_reg_n`` is low.
- A core reset keeps SEED, ``ROW_INCOMPLETE`` and the staged tableau words, so
  the register host writes none of them again. Once the reset has ended it
  reads ERROR. When ``ROW_INCOMPLETE`` is set, it clears the bit and writes
  again all four words of the row whose word 3 was waiting for its
  acknowledge when the pin fell. The command host starts again with a BATCH_START, because the open
  batch and the snapshot are discarded.


Port budgets
============

Each interface is timed against its own clock, with the external delays
below counted from the mean clock arrival at the block's own registers of
that domain. The neighbour's registers should therefore see the clock when
the block's registers do, and the block's timing views give its insertion
delay for that.

==============  ============  ========  =========
Interface       Clock         Input     Output
==============  ============  ========  =========
``cmd_``        ``clk_core``  400 ps    400 ps
``corr_``       ``clk_core``  355 ps    355 ps
``snap_``       ``clk_rd``    900 ps    1,000 ps
``reg_``        ``clk_reg``   2,200 ps  2,200 ps
==============  ============  ========  =========

Minimum external delays are 0 in the functional mode. ``corr_data`` leaves
the block through a 2:1 multiplexer from two registers, not straight from a
register, so its clock-to-output is one gate longer than that of the other
outputs.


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
- ``scan_en`` changes only between the last shift edge and the capture pulse.
  The block distributes it, and ``test_mode``, through buffered trees of
  under 1 ns insertion delay.
- The tester's timing is the same in both test modes: inputs change within
  2 ns after the rising edge of their phase clock, and outputs are strobed
  once, 2 ns before the next rising edge. A neighbouring block that captures
  the block's outputs on the same scan clock edge instead must allow for the
  outputs changing soon after that edge, since the block holds them only
  until the strobe.
- The chain description is ``scan/pfp_tile_chains.txt`` and
  ``scan/pfp_top_chains.txt``. For each chain it gives the ports, the length,
  the scan clock, the inversion from ``scan_in`` to ``scan_out`` and the flop
  order, generated from the final databases.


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


Hand-off views
==============

``make views`` writes the views of both levels from their final databases,
after the flow's final stage, into ``build/views/pfp_tile`` and
``build/views/pfp_top``. The views are built and never committed.

==================  ==========================================================
File                Content
==================  ==========================================================
``NAME.gds``        final layout. The top's layout contains the tile's.
``NAME.lef``        abstract with every pin, and each used layer blocked over
                    the block
``NAME_slow.lib``   functional timing model at SS, 0.63 V, 100 C
``NAME_fast.lib``   functional timing model at FF, 0.77 V, 0 C
``NAME.v``          scan-inserted netlist of the final database
``NAME_slow.spef``  parasitics for SS
``NAME_fast.spef``  parasitics for FF
``NAME_func.sdc``   constraints of the functional mode, and likewise
                    ``NAME_shift.sdc`` and ``NAME_capture.sdc``
==================  ==========================================================

The views are written as follows:

- The timing models come from OpenSTA's model writer, one corner a session,
  because with both corners loaded the fast model gets the slow
  clock-to-output. The session reads the functional SDC without
  ``set_driving_cell``, since the writer would count the driving cell into
  every arc. Input checks are timed again with the derates on, as tables over
  the input slew up to 320 ps, and the output arcs are scaled by the derate
  of their corner, as described for the tile above. The tile's models are the
  ones that the top was built and signed off against. The top's models are
  written by the same script from the top's database, its parasitics and the
  tile's models.
- The models list ``VDD`` and ``VSS`` as plain inputs. In the top's models
  the reset and ``scan_in`` inputs carry setup checks against ``clk_core``
  that come from their maximum-delay bounds in the functional SDC, and
  ``test_mode``, ``scan_en`` and the scan clocks have no arcs.
- The parasitics come from sign-off's own extraction of the final database.
  ASAP7 has a single set of RC rules, so both files hold the same values.
- Each mode's SDC is the committed constraint file, read on the routed
  database with its parasitics and both corners loaded, and written out
  again. Every port budget then refers to the register whose clock arrival
  is nearest the mean at both corners, so the file can be read without the
  sign-off procedures. Clocks are propagated.

Every view is read back before the target passes:

=================  ===========================================================
View               Check
=================  ===========================================================
netlist, SPEF      OpenSTA links the netlist against the cell libraries (at the
                   top also the SRAM and tile models) and reads both
                   parasitics files onto it without a warning. Each file must
                   name the design.
SDC                Each mode's file reads on the netlist without a warning and
                   defines a clock.
Liberty            OpenSTA reads both models without a warning. Their pins and
                   directions equal the netlist's ports, their nominal
                   conditions are those of their corner, and the mean
                   clock-to-output of the fast model is at most 0.8 of the slow
                   one. A fast model written with both corners loaded would
                   read 0.905.
LEF                OpenROAD reads it with the technology LEF. The macro is a
                   block, its signal pins and directions equal the netlist's
                   ports, and it has ``VDD`` and ``VSS`` pins.
top pin order      The north and west edges of the top's LEF hold their pins
                   in the order of section `Pin orders`_, and the south edge
                   holds the test pins.
=================  ===========================================================


Open items
==========

- The top is not signed off. Its latest build meets setup in every mode
  and hold in ``func``, and misses hold at FF in the test modes from tile
  0's readout into the pulse merge by 18.1 ps and the port skew of five
  sequencer registers (67.2 ps against 44.4 ps). The README and
  ``signoff/pending`` give the current figures.
- The IR figures rest on the given SRAM powers and on typical-only SRAM
  views, so they are estimates.
- The top's timing views are written for the functional mode only.
