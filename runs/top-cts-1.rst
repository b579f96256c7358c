Top clock tree 1: the first tree of the top
===========================================

The top was synthesized, placed and given its clock tree with the routed
tile's views (``make top-cts`` on commit ``cba823d``). Three tries failed
before the stage completed, and each changed the flow.

Tries and fixes
---------------

=====  ================================================  ==============================================
try    what the tool said                                cause and fix
=====  ================================================  ==============================================
1      setup WNS -1,529 ps at ``held_wdata`` from        The stage SDCs held ``set_max_delay 888.8
       ``reg_wdata``, ``max_delay 888.8``                -from {clk_core clk_rd clk_reg}`` with no
                                                         ``-to``. The scan swap destroys flops that
                                                         exceptions name, and an exception whose every
                                                         endpoint was destroyed keeps only its
                                                         ``-from``. The floorplan hook now removes all
                                                         exceptions ahead of the swap and reads the
                                                         flow's SDC again after it.
2      ``Signal 11`` in ``PathDelay::mergeable``, then   Reading the SDC again after the swap crashed
       ``RSZ-0060 Max buffer count reached``             on the dangling exceptions, hence the removal
                                                         ahead of it. Hold repair then ran out of
                                                         buffers at 7,257 (20% of instances) and may
                                                         now use 40%.
3      setup WNS -1,456 ps at ``held_wdata[16]/SE``,     The flow's SDC times ``scan_en`` as a clk_core
       -590 ps at the pulse merge's clock gates           input. Its paths to every SE pin ran through
                                                         twelve buffers. ``scan_en`` is static in the
                                                         functional mode, so the flow leaves it out of
                                                         repair; the mode files hold it by case
                                                         analysis.
=====  ================================================  ==============================================

Tree and balancing
------------------

The clock muxes stand beside their clock pins. Mean clock arrival at the
registers, at SS, midway between early and late::

  Mean register clock arrival clk_core 679.8 ps
  Mean register clock arrival clk_rd 186.8 ps
  Mean register clock arrival clk_reg 149.8 ps

Each SRAM clock pin and each tile clock pin was then brought to its target
with BUFx4 buffers::

  u_tableau_store.gen_bank\[0\].u_bank.u_ram/clk from clk_top with 16 buffers, arrival 621.8 ps against 619.8
  u_snapshot.u_bank_x.u_macro/wclk from clk_top with 22 buffers, arrival 687.4 ps against 679.8
  u_tile0 with 2 buffers, clock pin arrival 517.9 ps against 519.7 (tap mean 720.8)
  u_tile6 with 0 buffers, clock pin arrival 474.4 ps against 484.6 (tap mean 685.7)

Repair after the tree::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 4080 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 10256 hold buffers.

Timing after the tree, at SS with placement parasitics: 4,106 setup
endpoints fail, 3,847 of them tile input pins. The worst is
``u_tap3/tile_batch_start`` to ``u_tile7/batch_start`` at -260.6 ps::

  1184.3 ^ u_tap3/tile_batch_start$_SDFF_PN0_/CLK     (launch, late)
  1440.9 ^ u_tile7/clk                                (capture, 888.8 ps later)
  -370.1   library setup time                         (the tile's view)
  -260.6   slack (VIOLATED)

Diagnosis
---------

- Placement buffered each clock mux's long output net as data: four
  BUFx12f (280 ps) ahead of the core tree and seven BUFx10 and BUFx12f ahead
  of pair 3's tiles. The search for these buffers ahead of the tree found
  none, because the mux output nets carry other loads.
- The register tree is deep and unbalanced: ``report_clock_skew`` gives
  664 ps of setup skew on clk_core, with a tap register at 1,184 ps late
  against the tap mean of 686 ps that the tiles were balanced to.
- The tiles and the taps share no clock path below the pin, so 5% derates on
  both sides cost about 60 ps on every path across the tile edge.
- 10,256 hold buffers follow from the skew; their share of cell area has not
  been measured yet.

For the next try: remove every buffer in the clock networks before the tree
by its timing role instead of by chain, balance each tap's registers with
its tiles on one branch, and build the top tree with the wire estimate of
M7. Repair at global route was skipped for the route that followed.
