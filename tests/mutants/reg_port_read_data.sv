// Register port as written against the mutant with the read-data load inverted.
module reg_port_read_data (
  input wire        clk_reg,
  input wire        clk_core,
  input wire        rst_reg_n,
  input wire        rst_core_n,
  input wire        reg_req,
  input wire        reg_we,
  input wire [13:0] reg_addr,
  input wire [31:0] reg_wdata,
  input wire        core_done,
  input wire [31:0] core_rdata
);

  // RESET SYNCHRONIZERS
  wire rst_reg_async_n;
  wire rst_reg_sync_n;
  wire rst_core_async_n;
  wire rst_core_sync_n;

  pfp_reset_sync u_reset_sync_reg (
    .clk         (clk_reg),
    .rst_pin_n   (rst_reg_n),
    .test_mode   (1'b0),
    .rst_async_n (rst_reg_async_n),
    .rst_sync_n  (rst_reg_sync_n)
  );

  pfp_reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .rst_pin_n   (rst_core_n),
    .test_mode   (1'b0),
    .rst_async_n (rst_core_async_n),
    .rst_sync_n  (rst_core_sync_n)
  );

  // DESIGN AND MUTANT
  // core_done and core_rdata are free, so any core behaviour is covered. The
  // core outputs of the two copies are proved equal, so one free response
  // stands for both.
  wire        gold_ack;
  wire [31:0] gold_rdata;
  wire        gold_core_req;
  wire        gold_core_we;
  wire [13:0] gold_core_addr;
  wire [31:0] gold_core_wdata;
  wire        mutant_ack;
  wire [31:0] mutant_rdata;
  wire        mutant_core_req;
  wire        mutant_core_we;
  wire [13:0] mutant_core_addr;
  wire [31:0] mutant_core_wdata;

  pfp_reg_port u_gold (
    .clk_reg          (clk_reg),
    .rst_reg_async_n  (rst_reg_async_n),
    .rst_reg_sync_n   (rst_reg_sync_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (gold_ack),
    .reg_rdata        (gold_rdata),
    .clk_core         (clk_core),
    .rst_core_async_n (rst_core_async_n),
    .rst_core_sync_n  (rst_core_sync_n),
    .core_req         (gold_core_req),
    .core_we          (gold_core_we),
    .core_addr        (gold_core_addr),
    .core_wdata       (gold_core_wdata),
    .core_done        (core_done),
    .core_rdata       (core_rdata)
  );

  pfp_reg_port_mutant u_mutant (
    .clk_reg          (clk_reg),
    .rst_reg_async_n  (rst_reg_async_n),
    .rst_reg_sync_n   (rst_reg_sync_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (mutant_ack),
    .reg_rdata        (mutant_rdata),
    .clk_core         (clk_core),
    .rst_core_async_n (rst_core_async_n),
    .rst_core_sync_n  (rst_core_sync_n),
    .core_req         (mutant_core_req),
    .core_we          (mutant_core_we),
    .core_addr        (mutant_core_addr),
    .core_wdata       (mutant_core_wdata),
    .core_done        (core_done),
    .core_rdata       (core_rdata)
  );

  // CLOCKS AND RESET PINS
  // Both pins are low at power-up. A pin rises only after eight rising edges
  // of its own clock, the specification's minimum length. The register clock
  // period holds at least four core edges (4.5 at 250 MHz and 1.125 GHz).
  reg       clk_reg_last = 1'b0;
  reg       clk_core_last = 1'b0;
  reg       rst_reg_last = 1'b0;
  reg       rst_core_last = 1'b0;
  reg [3:0] reg_low_edges = 4'd0;
  reg [3:0] core_low_edges = 4'd0;
  reg [3:0] core_edges = 4'd0;
  reg       started = 1'b0;

  wire reg_edge = clk_reg & !clk_reg_last;
  wire core_edge = clk_core & !clk_core_last;

  always @($global_clock) begin
    clk_reg_last <= clk_reg;
    clk_core_last <= clk_core;
    rst_reg_last <= rst_reg_n;
    rst_core_last <= rst_core_n;

    if (rst_reg_n)
      reg_low_edges <= 4'd0;
    else if (reg_edge && reg_low_edges != 4'd15)
      reg_low_edges <= reg_low_edges + 4'd1;

    if (rst_core_n)
      core_low_edges <= 4'd0;
    else if (core_edge && core_low_edges != 4'd15)
      core_low_edges <= core_low_edges + 4'd1;

    if (reg_edge)
      core_edges <= 4'd0;
    else if (core_edge && core_edges != 4'd15)
      core_edges <= core_edges + 4'd1;

    if (rst_reg_n && rst_core_n)
      started <= 1'b1;
  end

  initial assume (!rst_reg_n);
  initial assume (!rst_core_n);

  always @* begin
    if (rst_reg_n && !rst_reg_last)
      assume (reg_low_edges >= 4'd8);
    if (rst_core_n && !rst_core_last)
      assume (core_low_edges >= 4'd8);
    if (reg_edge)
      assume (core_edges >= 4'd4);
  end

  // EQUAL AT THE PORTS
  // reg_rdata is defined only while reg_ack is high.
  always @* begin
    if (started) begin
      assert (mutant_ack == gold_ack);
      if (gold_ack)
        assert (mutant_rdata == gold_rdata);
      assert (mutant_core_req == gold_core_req);
      if (gold_core_req) begin
        assert (mutant_core_we == gold_core_we);
        assert (mutant_core_addr == gold_core_addr);
        assert (mutant_core_wdata == gold_core_wdata);
      end
    end
  end

endmodule
