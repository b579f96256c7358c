`timescale 1ns / 1ps

module shift_bench;

  `include "chain_sizes.vh"

  // SHIFT TIMING
  // Phase p rises 2.5p ns after phase 0. The chain inputs change and the
  // outputs are read at the port delays of the level's shift constraints.
  localparam real START = 20.0;
  localparam real PERIOD = 10.0;
  localparam real STAGGER = 2.5;
  localparam real INPUT_DELAY = `SHIFT_PORT_DELAY;
  localparam real OUTPUT_DELAY = `SHIFT_PORT_DELAY;
  localparam MARGIN = 16;
  localparam WINDOW = 10;
  localparam FULL = LONGEST;
  localparam SHIFTS = FULL + LONGEST + MARGIN;

  integer chain_bit [0:CHAINS-1];
  integer chain_length [0:CHAINS-1];
  integer chain_in_phase [0:CHAINS-1];
  integer chain_out_phase [0:CHAINS-1];
  integer chain_inversion [0:CHAINS-1];
  reg [SHIFTS:0] pattern [0:CHAINS-1];

  reg [3:0] clk_scan = 4'd0;
  reg [SCAN_BITS-1:0] scan_in = {SCAN_BITS{1'b0}};
  wire [SCAN_BITS-1:0] scan_out;

  integer errors = 0;
  integer bits_checked = 0;
  integer cells_checked = 0;
  integer seed = 1;
  reg [1023:0] top_sdf;
  reg [1023:0] tile_sdf;
  reg [1023:0] vcd;

  // DESIGN
`ifdef SHIFT_TOP
  pfp_top dut (
    .clk_core      (1'b0),
    .clk_rd        (1'b0),
    .clk_reg       (1'b0),
    .rst_core_n    (1'b1),
    .rst_rd_n      (1'b1),
    .rst_reg_n     (1'b1),
    .cmd_valid     (1'b0),
    .cmd_data      (32'd0),
    .cmd_ready     (),
    .corr_valid    (),
    .corr_data     (),
    .corr_ready    (1'b0),
    .snap_rd_en    (1'b0),
    .snap_addr     (6'd0),
    .snap_release  (1'b0),
    .snap_rd_valid (),
    .snap_x        (),
    .snap_z        (),
    .snap_avail    (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (14'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .clk_scan0     (clk_scan[0]),
    .clk_scan1     (clk_scan[1]),
    .clk_scan2     (clk_scan[2]),
    .clk_scan3     (clk_scan[3]),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  pfp_tile dut (
    .clk         (clk_scan[0]),
    .rst_n       (1'b1),
    .row_data    (512'd0),
    .row_valid   (1'b0),
    .row_group   (5'd0),
    .boundary    (1'b0),
    .twirl_en    (1'b0),
    .batch_start (1'b0),
    .seed        (32'd0),
    .tile_id     (3'd0),
    .rdo_lane    (3'd0),
    .rdo_en      (1'b0),
    .rdo_data    (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  `include "chain_tasks.vh"

  // CHECKS
  task check_bit(input integer chain, input integer edge_count, input value);
    reg expected;
    begin
      expected = pattern[chain][edge_count - chain_length[chain]] ^ chain_inversion[chain][0];
      bits_checked = bits_checked + 1;

      if (value !== expected || ^expected === 1'bx) begin
        errors = errors + 1;

        if (errors <= 20) begin
          $display("SHIFT FAIL: scan_out[%0d] after shift %0d is %b, expected %b (bit %0d of the pattern)",
                   chain_bit[chain], edge_count, value, expected, edge_count - chain_length[chain]);
        end
      end
    end
  endtask

  // After n shifts the flop at position k holds the bit that entered on
  // shift n - k. SDFH drives only QN, so the flop shows the complement of
  // its scan input.
  integer state_shifts;

  task check_cell(input integer chain, input integer position, input integer inversion, input value);
    reg expected;
    begin
      expected = ~(pattern[chain][state_shifts - 1 - position] ^ inversion[0]);
      cells_checked = cells_checked + 1;

      if (value !== expected || ^expected === 1'bx) begin
        errors = errors + 1;

        if (errors <= 20) begin
          $display("SHIFT FAIL: flop %0d of chain scan_in[%0d] holds %b after shift %0d, expected %b",
                   position, chain_bit[chain], value, state_shifts, expected);
        end
      end
    end
  endtask

  // PATTERNS
  integer i;
  integer n;

  initial begin
    load_chains;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    for (i = 0; i < CHAINS; i = i + 1) begin
      for (n = 0; n <= SHIFTS; n = n + 1) begin
        pattern[i][n] = $random(seed);
      end
    end

`ifdef SHIFT_TOP
    if (!$value$plusargs("top_sdf=%s", top_sdf)) begin
      $display("SHIFT FAIL: no +top_sdf given");
      $finish;
    end

    $sdf_annotate(top_sdf, dut);
`endif
    if (!$value$plusargs("tile_sdf=%s", tile_sdf)) begin
      $display("SHIFT FAIL: no +tile_sdf given");
      $finish;
    end

    annotate_tiles;
  end

  // CLOCKS, DRIVE AND SAMPLE
  genvar p;

  generate
    for (p = 0; p < 4; p = p + 1) begin : phase
      initial begin
        #(START + STAGGER * p);

        repeat (SHIFTS) begin
          clk_scan[p] = 1'b1;
          #(PERIOD / 2);
          clk_scan[p] = 1'b0;
          #(PERIOD / 2);
        end
      end

      // Bit n goes in on shift n + 1.
      initial begin : drive
        integer chain;
        integer shift;
        #(START + STAGGER * p - PERIOD + INPUT_DELAY);

        for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
          for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_in_phase[chain] == p) begin
              scan_in[chain_bit[chain]] = pattern[chain][shift];
            end
          end

          #(PERIOD);
        end
      end

      initial begin : sample
        integer chain;
        integer shift;
        #(START + STAGGER * p + PERIOD - OUTPUT_DELAY);

        for (shift = 1; shift <= SHIFTS; shift = shift + 1) begin
          for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_out_phase[chain] == p && shift >= chain_length[chain]) begin
              check_bit(chain, shift, scan_out[chain_bit[chain]]);
            end
          end

          #(PERIOD);
        end
      end
    end
  endgenerate

  // FULL CHAINS
  // Once every phase has made FULL shifts, each flop is compared with the
  // bit that the description places there, after each shift of a window
  // whose activity is dumped. One comparison would miss a swap of two flops
  // that happen to hold the same bit; ten miss it with a chance of 1 in 1024.
  initial begin
    #(START + (FULL - 1) * PERIOD + 4 * STAGGER - 0.5);

    if (!$value$plusargs("vcd=%s", vcd)) begin
      $display("SHIFT FAIL: no +vcd given");
      $finish;
    end

    $dumpfile(vcd);
    dump_design;

    for (state_shifts = FULL; state_shifts < FULL + WINDOW; state_shifts = state_shifts + 1) begin
      check_cells;
      #(PERIOD);
    end

    $dumpoff;
    $dumpflush;
  end

  // VERDICT
  initial begin
    #(START + SHIFTS * PERIOD + 4 * STAGGER);

    if (errors == 0 && bits_checked > 0 && cells_checked == CELLS * WINDOW) begin
      $display("SHIFT PASS: %0d chains, %0d bits checked at scan_out, %0d flops checked after each of %0d shifts",
               CHAINS, bits_checked, CELLS, WINDOW);
    end else begin
      $display("SHIFT FAIL: %0d errors, %0d bits checked at scan_out, %0d of %0d flop states checked",
               errors, bits_checked, cells_checked, CELLS * WINDOW);
    end

    $finish;
  end

endmodule
