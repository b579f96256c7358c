Top route 6: the ECO's gate balance, the top grid at row ends and snapshot macros
================================================================================

Two builds make up this run. Build (a) is the ECO stage of commit
``3e29757`` on the routed database of ``top-route-5``, which completes that
build and tries the clock gate balance in the flow. Build (b) starts again
from the floorplan with the grid change of commit ``3e29757`` and the ECO of
commit ``f0aab32``. Both were built on 12 threads.

Build (a): clock gates balanced in the ECO
------------------------------------------

The first start stopped in the ECO at ``invalid command name
"mean_clock_arrival"``: the SDC written by the flow leaves out the sign-off
helpers that the mode files source, and the trial of ``top-route-5`` had
read ``func.sdc`` itself. The ECO now sources them. Its log::

  Before the ECO: setup -22.2 ps (TNS -175.8 ps), hold -40.7 ps (TNS -2352.4 ps), 61 slew and 0 capacitance violations
  ECO: 322 nets over the slew limit, 322 buffers halfway
  ECO: 12 clock gates delayed with 18 buffers
  ECO: 0 registers behind input ports take 0 clock buffers
  [INFO RSZ-0046] Found 439 endpoints with hold violations.
  ECO: 1111 cells added, 29 sized

The hold repair met 439 endpoints where the ECO of commit ``b2a6d1a`` had
met 836, and added 1,111 cells where that one had added 1,910. The flow's
routing stage ended with no violation (957,700 um, 48 minutes). Sign-off
of slack, clocks, electrical and ir only (not a whole run)::

  FAIL  slack        65 of 69 items passed
        fail setup/func/SS: -0.12631 ns (at least 0), corr_ready to u_pulse_merge.out_data[213]$_DFFE_PP_/D; 282 of 17508 endpoints miss, by 16.63 ns in all
        fail hold/func/FF: -0.004179 ns (at least 0), u_pulse_merge.tag_shot[26]$_SDFF_PN0_/QN to u_snapshot.u_bank_x.u_macro/waddr_in[2]; 2 of 17457 endpoints miss, by 0.005316 ns in all
  FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 18 pins over; worst place14077/A 0.3764 ns (at most 0.32), u_tap1/gen_slot[3].slot_data[90]$_DFF_P_/D 0.3719 ns (at most 0.32)
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.5206 % (at most 2), 17.6 mV at u_snapshot.u_bank_x.u_macro (7.18, 705.504)
        fail drop/VSS: 2.6493 % (at most 2), 18.5 mV at u_snapshot.u_bank_x.u_macro (7.18, 705.504)
  PASS  clocks       39 of 39 items passed

The clock checks pass, as they did on the ECO of commit ``b2a6d1a`` on the
same database (the first top build to pass them): the trunk-net buffer of
the tree stage took ``u_tap0/tile_seed[14]`` under the 60 ps limit.
``checks/slvt_share.tcl`` passes (0.48%), and ``checks/hold_buffer_area.tcl``
reads 5,462 hold cells, 398.7 of 4,567.3 um2 (8.73%, against 14.52% on
``top-route-4``). The ECO of commit ``b2a6d1a`` on the same database,
run through the same checks, had setup -74.7 ps at ``corr_ready`` and hold
-4.4 ps.

The slew misses are row-bit wires into the taps. The worst,
``net14077`` from ``place14078`` (BUFx5) to ``place14077`` 146 um down the
spine, has the same wires before and after the ECO (171.8 and 170.9 um,
126 um of them on M3), and the ECO's own extraction read 216 ps at
``place14077/A`` before its repair, so the ECO did not take it. Sign-off's
SS parasitics give the net 36.0 fF where the ECO's extraction gives
23.4 fF, and sign-off reads 376 ps. The ECO thus judges slew, and setup,
on lighter nets than sign-off does; reading sign-off's own parasitics in
the ECO is the next change. Taking every net over 65% of the limit instead
would have taken the nets of 3,845 load pins, against 666 over 85%.

Hold repair against setup
-------------------------

The setup misses are all ``corr_ready`` into the 256 output registers, and
every cell that makes them late is one the ECO's hold repair added: on the
worst path of the ``b2a6d1a`` ECO, a BUFx2 drives 28 of the output
multiplexers with 157 ps of slew and 111 ps of delay, and three more hold
buffers sit on the way. The resizer times the nets that it makes with wire
load models (``EST-0027``) and spends all the setup slack that it sees.
In a session of its own on the routed database of ``top-route-5`` (its
extraction, gate balance applied, ``func`` only)::

  hold repair               corr_ready to out_data, resizer's view   hold    hold cells
  -hold_margin 10                  +38.7 ps -> +0.3 ps               +10.0   5,160
  and -setup_margin 40             +38.7 ps kept                     +10.0   5,165

Estimating placement parasitics ahead of the extraction, so that new nets
get estimates, stops the resizer with ``EST-0104 inconsistent parasitics
state``. The ECO of commit ``f0aab32`` keeps 40 ps of setup slack in the
hold repair; build (b) is its first run.

Static drop
-----------

Both rails miss the top's 2.0% share at the west snapshot macro. Read from
sign-off's own voltage and current files for ``top-route-4``, the macro's
node sits at 17.6 mV where the cells around it read about 7 mV. The macro
is 8.4 um wide, so the top grid crosses it with one M5 strap of each net,
and its 0.8 mW reaches M7 through that strap. The next worst point (VSS,
16.25 mV at ``clock_balance_1``) is a row end beside tableau bank 6: rows
stop 2 um short of the macro, 5 um past the last M5 strap, and the SRAM
clock buffer and the core clock trunk's BUFx12f buffers stand at that end
and draw through the M1 and M2 rails.

The grid was rebuilt on the routed database of ``top-route-4`` (signal
wires removed, ``pdngen -ripup``, the new ``pdn.tcl``) and read with the
script that sign-off wrote for that run, which gave the same figures on
the unchanged grid::

  grid                                              VDD      VSS
  as routed (sign-off of top-route-4)              2.52%    2.64%
  rebuilt, unchanged                               2.52%    2.64%
  M5 every 1.08 um over the snapshot macros        1.76%    2.32%
  and a strap pair at each far row end             1.73%    1.84%
  M6 every 2.7 um over the snapshot macros too     1.61%    not connected (PSM-0069)

Commit ``3e29757`` takes the second of these: the snapshot macros get a
grid of their own with M5 every 1.08 um, and each row end more than 1 um
past a strap pair gets a pair 0.5 um inside it (eight pairs, over the head
and the north band; they stop at the tiles). The worst points are then
the two snapshot macros (12.1 and 12.9 mV). The extra M6 was left out,
since it left the east macro's VSS unconnected. The placed top passes
``top-check`` and the early sign-off run with this grid.

Build (b): rebuilt from the floorplan
-------------------------------------

Placement, the tree stage and global route came out as in ``top-route-5``
(the same clock gate lines after the tree, no global-route overflow,
1,016,145 um), so the grid change did not move the cells. Detailed routing
ended with no violation after 46 minutes (958,488 um). The ECO first
stopped in its slew step on ``scan_out[10]``, an output port, whose pin has
no instance; commit ``7fa6d98`` makes such a port a load of the halfway
buffer. Its log::

  Before the ECO: setup -37.2 ps (TNS -291.8 ps), hold -27.9 ps (TNS -1865.2 ps), 82 slew and 0 capacitance violations
  ECO: 344 nets over the slew limit, 344 buffers halfway
  ECO: 12 clock gates delayed with 17 buffers
  ECO: 0 registers behind input ports take 0 clock buffers
  [INFO RSZ-0046] Found 392 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 572 hold buffers.
  ECO: 933 cells added, 37 sized

Routed again with no violation (962,251 um, 45 minutes). The whole
sign-off run, with ``--record``::

  FAIL  structure    5 of 7 items passed
        fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco_slew_128)
        fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[10]
  FAIL  equiv        6 of 7 items passed
        fail loops: only in the final netlist: the loop through scan_out[10]
  FAIL  electrical   16 of 19 items passed
        fail slew/func/SS: 3 pins over; worst u_tap3/gen_slot[2].slot_data[55]$_DFF_P_/D 0.3244 ns (at most 0.32), u_tap2/gen_slot[2].slot_data[55]$_DFF_P_/D 0.3215 ns (at most 0.32)
  FAIL  slack        65 of 69 items passed
        fail setup/func/SS: -0.026303 ns (at least 0), u_tap3/gen_slot[3].slot_data[83]$_DFF_P_/QN to u_tile7/row_data[335]; 11 of 17508 endpoints miss, by 0.1179 ns in all
        fail hold/func/FF: -0.018281 ns (at least 0), u_csr.seed[16]$_SDFFE_PN0P_/QN to u_head.head_seed[16]$_DFFE_PP_/D; 1 of 17457 endpoints miss, by 0.01828 ns in all
  PASS  clocks       39 of 39 items passed
  FAIL  rtl          6 of 7 items passed
        fail loops: only in the final netlist: the loop through scan_out[10]
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed

The static drop now passes on the routed top: 1.73% VDD and 1.85% VSS
(12.1 and 12.9 mV, both at the west snapshot macro), as the grid trial had
given. ``corr_ready`` meets setup; what is left are 11 row inputs of tiles
6 and 7 from ``u_tap3`` (-26.3 ps) and one hold path, ``u_csr.seed[16]``
into ``u_head.head_seed[16]`` (-18.3 ps at FF), whose capture register
hangs 163 ps later on the tree than the CSR. Slew is over on 3 pins (18 in
build (a)).

The loop is the ECO's doing. The port moved to the halfway buffer's
output, but the driver's net kept the port's name, and the written netlist
names a port's net after the port, so the buffer's input and output became
one net. Commit ``15732bf`` moves the name with the port. It changes names
only, not a shape, and was run again as build (c) below.

Own checks on this database: ``checks/slvt_share.tcl`` PASS (0.50%),
``checks/hold_buffer_area.tcl`` FAIL at 5,157 hold cells, 376.1 of
4,547.1 um2 (8.27% against 8%), ``checks/shift_ir.tcl`` PASS (0.623% VDD,
1.737% VSS, estimate).

Build (c): the port name fixed
------------------------------

The ECO of commit ``15732bf`` on the same routed database gave the same
log lines as build (b) (344 halfway buffers, 17 gate buffers, 572 hold
buffers, 933 cells added), and routing again ended with no violation at
962,251 um. The whole sign-off run, with ``--record``::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  FAIL  electrical   16 of 19 items passed
        fail slew/func/SS: 3 pins over; worst u_tap3/gen_slot[2].slot_data[55]$_DFF_P_/D 0.3244 ns (at most 0.32), u_tap2/gen_slot[2].slot_data[55]$_DFF_P_/D 0.3215 ns (at most 0.32)
  FAIL  slack        65 of 69 items passed
        fail setup/func/SS: -0.026303 ns (at least 0), u_tap3/gen_slot[3].slot_data[83]$_DFF_P_/QN to u_tile7/row_data[335]; 11 of 17508 endpoints miss, by 0.1179 ns in all
        fail hold/func/FF: -0.018281 ns (at least 0), u_csr.seed[16]$_SDFFE_PN0P_/QN to u_head.head_seed[16]$_DFFE_PP_/D; 1 of 17457 endpoints miss, by 0.01828 ns in all
  PASS  clocks       39 of 39 items passed
  PASS  ir           2 of 2 items passed

The run ends ``SIGNOFF FAIL`` with 28 checks passed (drc 1,876 s, lvs,
routing, gatesim, mutants, levels and goals among them) and two failed,
slack and electrical, on the same figures as build (b).

Own checks on build (c): ``checks/slvt_share.tcl`` PASS (0.50%),
``checks/hold_buffer_area.tcl`` FAIL (5,157 hold cells, 8.27%),
``checks/shift_ir.tcl`` PASS (0.623% VDD, 1.737% VSS, estimate).
The shift simulation of the routed top passes (39 chains, 35,446 bits,
with the chain description written again from this database); on build
(b) it had failed with 900 unknown bits at ``scan_out[10]``, the loop.
Flat timing (``make flat-timing`` on this run's sign-off netlists and
SPEF) fails: in ``func``, setup -78.5 ps at SS from ``u_tap3`` into tile
7's registers (``u_tile7/lane[7].shot_lane.next[30].value[3]``) and hold
-18.3 ps at FF on the sign-off path, with 39 unconstrained scan inputs; in
``shift`` and ``capture``, input hold -15.8 ps at SS (``corr_ready``) and
-36.1 ps at FF (``cmd_valid``), which sign-off's own run passes.

Before and after
----------------

==================================  ===================  ===================
figure                              top-route-4          top-route-6 (c)
==================================  ===================  ===================
setup at SS, func                   -36.7 ps, 111 ep     -26.3 ps, 11 ep
hold at FF                          +0.34 ps             -18.3 ps, 1 ep
slew pins over at SS                14 (0.3496 ns)       3 (0.3244 ns)
clock checks                        fail (91.6 ps)       pass
static drop VDD / VSS               2.52% / 2.64%        1.73% / 1.85%
hold cells, share of cell area      9,675, 14.52%        5,157, 8.27%
cell area                           4,878.4 um2          4,547.1 um2
checks passed                       26                   28
==================================  ===================  ===================

Not done
--------

The ECO still judges the design with its own extraction, lighter than
sign-off's. The setup and hold misses left are on paths that it read as met
after its repair (setup +5.4 ps and hold +10.0 ps in its log), and the slew
misses on nets that it read under 272 ps; reading sign-off's parasitics of
the routed database in the ECO is the next change. The test-mode trees are
still balanced at SS only.
