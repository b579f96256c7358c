`timescale 1ns / 1ps

module capture_bench;

  `include "chain_sizes.vh"
  `include "capture_sizes.vh"

  // SHIFT AND CAPTURE TIMING
  // Shift as in the shift simulation. A pattern is a load of FULL shifts and
  // a frame of four periods: scan_en falls in the first, the one clock
  // pulses in its own slot of the second, and scan_en rises in the fourth,
  // after the check of a pulse in the last slot. The next load unloads the
  // pattern.
  localparam real START = 20.0;
  localparam real PERIOD = 10.0;
  localparam real STAGGER = 2.5;
  localparam real INPUT_DELAY = `SHIFT_PORT_DELAY;
  localparam real OUTPUT_DELAY = `SHIFT_PORT_DELAY;
  localparam real ENABLE_DELAY = 1.0;
  localparam real FIRST_LOOK = 3.0;     // before the capture edge
  localparam real LAST_LOOK = 0.5;      // before the capture edge
  localparam real MID_PULSE = 2.5;
  localparam real SETTLE = 7.5;         // after the capture edge
  localparam FULL = LONGEST;
  localparam FRAME = FULL + 4;
  localparam MAX_PATTERNS = 4;
  localparam REPORTED = 20;

  integer chain_bit [0:CHAINS-1];
  integer chain_length [0:CHAINS-1];
  integer chain_in_phase [0:CHAINS-1];
  integer chain_out_phase [0:CHAINS-1];
  integer chain_inversion [0:CHAINS-1];

  // Bit n of a chain's load goes in on shift n + 1. The extra load pushes
  // out the last pattern.
  reg [FULL-1:0] load [0:MAX_PATTERNS][0:CHAINS-1];
  reg [FULL-1:0] unload [0:CHAINS-1];

  // FLOP AND GATE VIEWS
  integer cell_chain [0:CELLS-1];
  integer cell_position [0:CELLS-1];
  integer cell_inversion [0:CELLS-1];
  integer cell_phase [0:CELLS-1];
  reg [8*NAME_WIDTH-1:0] cell_name [0:CELLS-1];
  reg [CELLS-1:0] next_state;
  reg [CELLS-1:0] scan_enable;
  reg [CELLS-1:0] state;
  reg [CELLS-1:0] clock;
  reg [CELLS-1:0] early_next;
  reg [CELLS-1:0] late_next;
  reg [CELLS-1:0] late_enable;
  reg [CELLS-1:0] held_state;
  reg [CELLS-1:0] clock_before;
  reg [CELLS-1:0] clock_during;
  reg [CELLS-1:0] captured;

  reg [8*NAME_WIDTH-1:0] gate_name [0:GATES-1];
  reg [GATES-1:0] gate_enable;
  reg [GATES-1:0] gate_clock;
  reg [GATES-1:0] gate_output;
  reg [GATES-1:0] early_gate_enable;
  reg [GATES-1:0] late_gate_enable;
  reg [GATES-1:0] gate_clock_before;
  reg [GATES-1:0] gate_clock_during;
  reg [GATES-1:0] gate_output_during;

  // PATTERNS
  // +clocks gives the scan clocks to test as a mask (0011 for clk_scan0
  // and clk_scan1), one pattern each in rising order. +together=q pulses
  // clk_scan<q> with every capture clock, which the check must reject.
  reg [3:0] clock_mask;
  integer together = -1;
  integer patterns = 0;
  integer pattern_clock [0:MAX_PATTERNS-1];
  integer periods;

  reg [3:0] clk_scan = 4'd0;
  reg scan_en = 1'b1;
  reg [SCAN_BITS-1:0] scan_in = {SCAN_BITS{1'b0}};
  wire [SCAN_BITS-1:0] scan_out;

  integer errors = 0;
  integer bits_checked = 0;
  integer bits_expected = 0;
  integer cells_checked = 0;
  integer loaded_checked = 0;
  integer seed = 1;
  integer word;
  reg [1023:0] top_sdf;
  reg [1023:0] tile_sdf;

  // DESIGN
  // The functional inputs take fixed random values for each pattern. The
  // functional clocks stay low, since test_mode selects the scan clocks.
`ifdef SHIFT_TOP
  reg        rst_core_n;
  reg        rst_rd_n;
  reg        rst_reg_n;
  reg        cmd_valid;
  reg [31:0] cmd_data;
  reg        corr_ready;
  reg        snap_rd_en;
  reg [5:0]  snap_addr;
  reg        snap_release;
  reg        reg_req;
  reg        reg_we;
  reg [13:0] reg_addr;
  reg [31:0] reg_wdata;

  task draw_inputs;
    begin
      {rst_core_n, rst_rd_n, rst_reg_n, cmd_valid, corr_ready, snap_rd_en, snap_release, reg_req, reg_we} = $random(seed);
      cmd_data = $random(seed);
      snap_addr = $random(seed);
      reg_addr = $random(seed);
      reg_wdata = $random(seed);
    end
  endtask

  pfp_top dut (
    .clk_core      (1'b0),
    .clk_rd        (1'b0),
    .clk_reg       (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_rd_n      (rst_rd_n),
    .rst_reg_n     (rst_reg_n),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (),
    .corr_valid    (),
    .corr_data     (),
    .corr_ready    (corr_ready),
    .snap_rd_en    (snap_rd_en),
    .snap_addr     (snap_addr),
    .snap_release  (snap_release),
    .snap_rd_valid (),
    .snap_x        (),
    .snap_z        (),
    .snap_avail    (),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (),
    .reg_rdata     (),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .clk_scan0     (clk_scan[0]),
    .clk_scan1     (clk_scan[1]),
    .clk_scan2     (clk_scan[2]),
    .clk_scan3     (clk_scan[3]),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  reg         rst_n;
  reg [511:0] row_data;
  reg         row_valid;
  reg [4:0]   row_group;
  reg         boundary;
  reg         twirl_en;
  reg         batch_start;
  reg [31:0]  tile_seed;
  reg [2:0]   tile_id;
  reg [2:0]   rdo_lane;
  reg         rdo_en;
  integer     part;

  task draw_inputs;
    begin
      for (part = 0; part < 16; part = part + 1) begin
        row_data[32*part +: 32] = $random(seed);
      end

      {rst_n, row_valid, boundary, twirl_en, batch_start, rdo_en} = $random(seed);
      row_group = $random(seed);
      tile_seed = $random(seed);
      tile_id = $random(seed);
      rdo_lane = $random(seed);
    end
  endtask

  pfp_tile dut (
    .clk         (clk_scan[0]),
    .rst_n       (rst_n),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_group   (row_group),
    .boundary    (boundary),
    .twirl_en    (twirl_en),
    .batch_start (batch_start),
    .seed        (tile_seed),
    .tile_id     (tile_id),
    .rdo_lane    (rdo_lane),
    .rdo_en      (rdo_en),
    .rdo_data    (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  `include "chain_tasks.vh"
  `include "capture_tasks.vh"

  // LOAD CHECK
  // Called by check_cells once the load is complete. SDFH drives only QN,
  // so each flop shows the complement of its scan input.
  integer pattern;

  task check_cell(input integer chain, input integer position, input integer inversion, input value);
    reg expected;
    begin
      expected = ~(load[pattern][chain][FULL - 1 - position] ^ inversion[0]);
      loaded_checked = loaded_checked + 1;

      if (value !== expected) begin
        report_error($sformatf("flop %0d of chain scan_in[%0d] holds %b after the load of pattern %0d, expected %b",
                               position, chain_bit[chain], value, pattern, expected));
      end
    end
  endtask

  task report_error(input string text);
    begin
      errors = errors + 1;

      if (errors <= REPORTED) begin
        $display("CAPTURE FAIL: %0s", text);
      end
    end
  endtask

  // CAPTURE CHECK
  // The reference for a flop that gets the edge is the value its D, SE and
  // SI pins settle to before the edge. Every clock is low and the inputs
  // are static, so the netlist's logic settles to the values that it gives
  // without delays, and the two looks before the edge must agree. A flop
  // whose clock gate is closed, and every flop of the other phases, keeps
  // its state. Each clock gate must pass the pulse exactly when its enable,
  // settled before the edge, is high.
  integer clocked;
  integer gated;
  integer kept;
  integer gates_open;
  integer gates_closed;

  task check_capture(input integer clock_phase);
    integer i;
    integer chain;
    reg expected;
    begin
      clocked = 0;
      gated = 0;
      kept = 0;
      gates_open = 0;
      gates_closed = 0;

      for (i = 0; i < GATES; i = i + 1) begin
        if (early_gate_enable[i] !== late_gate_enable[i] || ^late_gate_enable[i] === 1'bx) begin
          report_error($sformatf("enable of clock gate %0s is %b, then %b before the edge of clk_scan%0d",
                                 gate_name[i], early_gate_enable[i], late_gate_enable[i], clock_phase));
        end

        if (gate_clock_before[i] !== 1'b0) begin
          report_error($sformatf("clock gate %0s has its clock at %b before the edge of clk_scan%0d",
                                 gate_name[i], gate_clock_before[i], clock_phase));
        end else if (gate_clock_during[i] === 1'b1 && gate_output_during[i] !== late_gate_enable[i]) begin
          report_error($sformatf("clock gate %0s gives %b during the pulse of clk_scan%0d, its enable was %b",
                                 gate_name[i], gate_output_during[i], clock_phase, late_gate_enable[i]));
        end else if (gate_clock_during[i] === 1'b0 && gate_output_during[i] !== 1'b0) begin
          report_error($sformatf("clock gate %0s gives %b with its clock low during the pulse of clk_scan%0d",
                                 gate_name[i], gate_output_during[i], clock_phase));
        end else if (gate_clock_during[i] === 1'b1) begin
          gates_open = gates_open + late_gate_enable[i];
          gates_closed = gates_closed + !late_gate_enable[i];
        end else if (gate_clock_during[i] !== 1'b0) begin
          report_error($sformatf("clock gate %0s has its clock at %b during the pulse of clk_scan%0d",
                                 gate_name[i], gate_clock_during[i], clock_phase));
        end
      end

      for (i = 0; i < CELLS; i = i + 1) begin
        chain = cell_chain[i];
        expected = held_state[i];

        if (early_next[i] !== late_next[i]) begin
          report_error($sformatf("inputs of %0s still change before the edge of clk_scan%0d (%b, then %b)",
                                 cell_name[i], clock_phase, early_next[i], late_next[i]));
        end

        if (clock_before[i] !== 1'b0) begin
          report_error($sformatf("%0s has its clock at %b before the edge of clk_scan%0d",
                                 cell_name[i], clock_before[i], clock_phase));
        end

        if (cell_phase[i] == clock_phase) begin
          if (late_enable[i] !== 1'b0) begin
            report_error($sformatf("%0s has SE at %b during capture", cell_name[i], late_enable[i]));
          end

          if (clock_during[i] === 1'b1) begin
            expected = late_next[i];
            clocked = clocked + 1;
          end else if (clock_during[i] === 1'b0) begin
            gated = gated + 1;
          end else begin
            report_error($sformatf("%0s has its clock at %b during the pulse of clk_scan%0d",
                                   cell_name[i], clock_during[i], clock_phase));
          end
        end else begin
          kept = kept + 1;

          if (clock_during[i] !== 1'b0) begin
            report_error($sformatf("%0s on clk_scan%0d has its clock at %b during the pulse of clk_scan%0d",
                                   cell_name[i], cell_phase[i], clock_during[i], clock_phase));
          end
        end

        cells_checked = cells_checked + 1;

        if (captured[i] !== expected || ^expected === 1'bx) begin
          report_error($sformatf("%0s on clk_scan%0d holds %b after the pulse of clk_scan%0d, expected %b (held %b)",
                                 cell_name[i], cell_phase[i], captured[i], clock_phase, expected, held_state[i]));
        end

        // After m unload shifts scan_out shows the flop at length - 1 - m.
        unload[chain][chain_length[chain] - 1 - cell_position[i]] = expected ^ cell_inversion[i][0] ^ 1'b1 ^ chain_inversion[chain][0];
      end
    end
  endtask

  // SETUP
  integer i;
  integer n;
  integer p;

  function integer shifting(input integer period);
    shifting = period % FRAME < FULL;
  endfunction

  initial begin
    load_chains;
    describe_cells;
    describe_gates;

    if (CAPTURE_CELLS != CELLS) begin
      $display("CAPTURE FAIL: the cell lists hold %0d and %0d flops", CAPTURE_CELLS, CELLS);
      $finish;
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

`ifdef SHIFT_TOP
    if (!$value$plusargs("clocks=%b", clock_mask)) begin
      clock_mask = 4'b1111;
    end
`else
    clock_mask = 4'b0001;
`endif

    if (!$value$plusargs("together=%d", together)) begin
      together = -1;
    end

    for (p = 0; p < 4; p = p + 1) begin
      if (clock_mask[p] === 1'b1) begin
        pattern_clock[patterns] = p;
        patterns = patterns + 1;
      end
    end

    if (patterns == 0 || together >= 4 || ^clock_mask === 1'bx) begin
      $display("CAPTURE FAIL: +clocks=%b +together=%0d selects no capture", clock_mask, together);
      $finish;
    end

    periods = patterns * FRAME + FULL + 1;

    for (n = 0; n <= MAX_PATTERNS; n = n + 1) begin
      for (i = 0; i < CHAINS; i = i + 1) begin
        for (p = 0; p < FULL; p = p + 1) begin
          load[n][i][p] = $random(seed);
        end
      end
    end

    for (i = 0; i < CHAINS; i = i + 1) begin
      bits_expected = bits_expected + patterns * chain_length[i];
    end

    draw_inputs;

`ifdef SHIFT_TOP
    if (!$value$plusargs("top_sdf=%s", top_sdf)) begin
      $display("CAPTURE FAIL: no +top_sdf given");
      $finish;
    end

    $sdf_annotate(top_sdf, dut);
`endif
    if (!$value$plusargs("tile_sdf=%s", tile_sdf)) begin
      $display("CAPTURE FAIL: no +tile_sdf given");
      $finish;
    end

    annotate_tiles;
  end

  // SHIFT CLOCKS, DRIVE AND UNLOAD
  genvar q;

  generate
    for (q = 0; q < 4; q = q + 1) begin : phase
      initial begin : pulse
        integer period;
        #(START + STAGGER * q);

        for (period = 0; period < periods; period = period + 1) begin
          if (shifting(period)) begin
            clk_scan[q] = 1'b1;
            #(PERIOD / 2);
            clk_scan[q] = 1'b0;
            #(PERIOD / 2);
          end else begin
            #(PERIOD);
          end
        end
      end

      initial begin : drive
        integer period;
        integer chain;
        #(START + STAGGER * q - PERIOD + INPUT_DELAY);

        for (period = 0; period < periods; period = period + 1) begin
          if (shifting(period)) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
              if (chain_in_phase[chain] == q) begin
                scan_in[chain_bit[chain]] = load[period / FRAME][chain][period % FRAME];
              end
            end
          end

          #(PERIOD);
        end
      end

      // The load of each pattern after the first unloads the one before.
      initial begin : sample
        integer period;
        integer chain;
        integer shift;
        reg expected;
        #(START + STAGGER * q - OUTPUT_DELAY);

        for (period = 0; period < periods; period = period + 1) begin
          shift = period % FRAME;

          if (period >= FRAME && shifting(period)) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
              if (chain_out_phase[chain] == q && shift < chain_length[chain]) begin
                expected = unload[chain][shift];
                bits_checked = bits_checked + 1;

                if (scan_out[chain_bit[chain]] !== expected || ^expected === 1'bx) begin
                  report_error($sformatf("scan_out[%0d] is %b before unload shift %0d of pattern %0d, expected %b",
                                         chain_bit[chain], scan_out[chain_bit[chain]], shift + 1, period / FRAME - 1, expected));
                end
              end
            end
          end

          #(PERIOD);
        end
      end
    end
  endgenerate

  // CAPTURE FRAMES
  real frame;
  real edge_time;
  integer clock_phase;
  integer first_errors;

  // Icarus takes a negative delay as a wrapped 64-bit one.
  task wait_until(input real time_ns);
    begin
      if (time_ns < $realtime) begin
        $display("CAPTURE FAIL: the frame asks for %0.3f ns at %0.3f ns", time_ns, $realtime);
        $finish;
      end

      #(time_ns - $realtime);
    end
  endtask

  initial begin
    #1;

    for (pattern = 0; pattern < patterns; pattern = pattern + 1) begin
      clock_phase = pattern_clock[pattern];
      frame = START + (pattern * FRAME + FULL) * PERIOD;
      edge_time = frame + PERIOD + STAGGER * clock_phase;
      first_errors = errors;

      wait_until(frame + 0.5);
      check_cells;
      fill_macros;

      wait_until(frame + ENABLE_DELAY);
      scan_en = 1'b0;

      wait_until(edge_time - FIRST_LOOK);
      sample_inputs;
      early_next = next_state;
      sample_gates;
      early_gate_enable = gate_enable;

      wait_until(edge_time - LAST_LOOK);
      sample_inputs;
      late_next = next_state;
      late_enable = scan_enable;
      sample_state;
      held_state = state;
      sample_clocks;
      clock_before = clock;
      sample_gates;
      late_gate_enable = gate_enable;
      gate_clock_before = gate_clock;

      wait_until(edge_time);
      clk_scan[clock_phase] = 1'b1;

      if (together >= 0) begin
        clk_scan[together] = 1'b1;
      end

      wait_until(edge_time + MID_PULSE);
      sample_clocks;
      clock_during = clock;
      sample_gates;
      gate_clock_during = gate_clock;
      gate_output_during = gate_output;

      wait_until(edge_time + PERIOD / 2);
      clk_scan[clock_phase] = 1'b0;

      if (together >= 0) begin
        clk_scan[together] = 1'b0;
      end

      wait_until(edge_time + SETTLE);
      sample_state;
      captured = state;
      check_capture(clock_phase);

      $display("Capture on clk_scan%0d%0s: %0d flops clocked, %0d held by closed clock gates, %0d of other phases held; %0d clock gates open, %0d closed; %0d errors",
               clock_phase, together >= 0 ? $sformatf(" with clk_scan%0d", together) : "", clocked, gated, kept,
               gates_open, gates_closed, errors - first_errors);

      // The unload would only repeat a failed capture's bits.
      if (errors > 0) begin
        $display("CAPTURE FAIL: %0d errors up to the capture on clk_scan%0d, %0d flops checked", errors, clock_phase, cells_checked);
        $finish;
      end

      wait_until(frame + 3 * PERIOD + ENABLE_DELAY);
      scan_en = 1'b1;
      draw_inputs;
    end

    // VERDICT
    wait_until(START + periods * PERIOD);

    if (errors == 0 && bits_checked == bits_expected && cells_checked == patterns * CELLS && loaded_checked == patterns * CELLS) begin
      $display("CAPTURE PASS: %0d patterns (+clocks=%b), %0d flops checked after each capture, %0d bits unloaded at scan_out",
               patterns, clock_mask, CELLS, bits_checked);
    end else begin
      $display("CAPTURE FAIL: %0d errors, %0d of %0d bits unloaded, %0d of %0d flop states checked",
               errors, bits_checked, bits_expected, cells_checked, patterns * CELLS);
    end

    $finish;
  end

endmodule
