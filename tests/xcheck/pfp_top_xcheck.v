`timescale 1ns / 1ps

module pfp_top_xcheck;

  // CLOCKS AND RESETS
  reg clk_core = 1'b0;
  reg clk_rd = 1'b0;
  reg clk_reg = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_rd_n = 1'b0;
  reg rst_reg_n = 1'b0;

  // PORTS
  reg cmd_valid = 1'b0;
  reg [31:0] cmd_data = 32'd0;
  wire cmd_ready;
  wire corr_valid;
  wire [255:0] corr_data;
  reg corr_ready = 1'b1;
  reg snap_rd_en = 1'b0;
  reg [5:0] snap_addr = 6'd0;
  reg snap_release = 1'b0;
  wire snap_rd_valid;
  wire [63:0] snap_x;
  wire [63:0] snap_z;
  wire snap_avail;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [13:0] reg_addr = 14'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [38:0] scan_out;

  pfp_top dut (
    .clk_core      (clk_core),
    .clk_rd        (clk_rd),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_rd_n      (rst_rd_n),
    .rst_reg_n     (rst_reg_n),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .corr_valid    (corr_valid),
    .corr_data     (corr_data),
    .corr_ready    (corr_ready),
    .snap_rd_en    (snap_rd_en),
    .snap_addr     (snap_addr),
    .snap_release  (snap_release),
    .snap_rd_valid (snap_rd_valid),
    .snap_x        (snap_x),
    .snap_z        (snap_z),
    .snap_avail    (snap_avail),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .clk_scan0     (1'b0),
    .clk_scan1     (1'b0),
    .clk_scan2     (1'b0),
    .clk_scan3     (1'b0),
    .scan_in       (39'd0),
    .scan_out      (scan_out)
  );

  initial begin
    #0.1;
    forever #0.4444 clk_core = ~clk_core;
  end

  initial begin
    #0.3711;
    forever #1.0 clk_rd = ~clk_rd;
  end

  initial begin
    #1.2345;
    forever #2.0 clk_reg = ~clk_reg;
  end

  // Each pin is held low for eight edges of its clock. A define leaves one
  // pin high from the start, to show that the check fails.
  initial begin
`ifndef XCHECK_SKIP_CORE_RESET
    repeat (8) @(posedge clk_core);
    #0.3;
`endif
    rst_core_n = 1'b1;
  end

  initial begin
`ifndef XCHECK_SKIP_RD_RESET
    repeat (8) @(posedge clk_rd);
    #0.8;
`endif
    rst_rd_n = 1'b1;
  end

  initial begin
`ifndef XCHECK_SKIP_REG_RESET
    repeat (8) @(posedge clk_reg);
    #1.6;
`endif
    rst_reg_n = 1'b1;
  end

  // CHECKS
  integer unknowns = 0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && (cmd_ready !== 1'b0 && cmd_ready !== 1'b1)) begin
      unknowns = unknowns + 1;
      if (unknowns < 10) $display("XCHECK FAIL at %0.3f ns: cmd_ready is %b", $realtime, cmd_ready);
    end
    if (rst_core_n === 1'b1 && (corr_valid !== 1'b0 && corr_valid !== 1'b1)) begin
      unknowns = unknowns + 1;
      if (unknowns < 10) $display("XCHECK FAIL at %0.3f ns: corr_valid is %b", $realtime, corr_valid);
    end
  end

  always @(posedge clk_rd) begin
    if (rst_rd_n === 1'b1 && (snap_avail !== 1'b0 && snap_avail !== 1'b1)) begin
      unknowns = unknowns + 1;
      if (unknowns < 10) $display("XCHECK FAIL at %0.3f ns: snap_avail is %b", $realtime, snap_avail);
    end
    if (rst_rd_n === 1'b1 && (snap_rd_valid !== 1'b0 && snap_rd_valid !== 1'b1)) begin
      unknowns = unknowns + 1;
      if (unknowns < 10) $display("XCHECK FAIL at %0.3f ns: snap_rd_valid is %b", $realtime, snap_rd_valid);
    end
  end

  always @(posedge clk_reg) begin
    if (rst_reg_n === 1'b1 && (reg_ack !== 1'b0 && reg_ack !== 1'b1)) begin
      unknowns = unknowns + 1;
      if (unknowns < 10) $display("XCHECK FAIL at %0.3f ns: reg_ack is %b", $realtime, reg_ack);
    end
  end

  // TRAFFIC
  // A short sequence touches every port, so that control outputs are seen
  // while the logic behind them works, not only while it idles.
  task register_access;
    input write;
    input [13:0] address;
    input [31:0] data;
    integer waited;
    begin
      @(posedge clk_reg);
      #0.8;
      reg_req = 1'b1;
      reg_we = write;
      reg_addr = address;
      reg_wdata = data;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 100) begin
        @(posedge clk_reg);
        waited = waited + 1;
      end
      #0.8;
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < 100) begin
        @(posedge clk_reg);
        waited = waited + 1;
      end
    end
  endtask

  task send_command;
    input [31:0] data;
    integer waited;
    begin
      @(posedge clk_core);
      #0.1;
      cmd_valid = 1'b1;
      cmd_data = data;
      @(posedge clk_core);
      waited = 0;
      while (cmd_ready !== 1'b1 && waited < 300) begin
        @(posedge clk_core);
        waited = waited + 1;
      end
      #0.1;
      cmd_valid = 1'b0;
    end
  endtask

  integer shot;

  initial begin
    #60;
    register_access(1'b0, 14'h2000, 32'd0);
    register_access(1'b1, 14'h2001, 32'h1234_5678);
    register_access(1'b1, 14'h0000, 32'hFFFF_FFFF);
    register_access(1'b1, 14'h0001, 32'h0000_0001);
    register_access(1'b1, 14'h0002, 32'h8000_0000);
    register_access(1'b1, 14'h0003, 32'h0000_0000);
    send_command(32'h1000_0000);
    send_command(32'h2000_0000);
    send_command(32'h2000_0000);
    send_command(32'h3000_0000);
    send_command(32'hF000_0000);

    @(posedge clk_rd);
    while (snap_avail !== 1'b1 && $realtime < 2500.0) @(posedge clk_rd);
    for (shot = 0; shot < 4; shot = shot + 1) begin
      #0.5;
      snap_rd_en = 1'b1;
      snap_addr = shot;
      @(posedge clk_rd);
    end
    #0.5;
    snap_rd_en = 1'b0;
    repeat (4) @(posedge clk_rd);
    #0.5;
    snap_release = 1'b1;
    @(posedge clk_rd);
    #0.5;
    snap_release = 1'b0;
    register_access(1'b0, 14'h2002, 32'd0);
    repeat (100) @(posedge clk_core);

    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown control outputs after reset", unknowns);
    end
    $finish;
  end

endmodule
