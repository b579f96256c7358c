// Shot tile with its lanes, shared control, clock gates and readout.
`include "pfp_params.vh"

module pfp_tile (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [511:0] row_data,
  input  wire         row_valid,
  input  wire [4:0]   row_group,
  input  wire         boundary,
  input  wire         twirl_en,
  input  wire         batch_start,
  input  wire [31:0]  seed,
  input  wire [2:0]   tile_id,
  input  wire [2:0]   rdo_lane,
  input  wire         rdo_en,
  output reg  [127:0] rdo_data,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  localparam LANES = `SHOTS_PER_TILE;

  genvar g;
  genvar l;

  // CONTROL DECODE
  wire        clear         = batch_start | ~rst_n;
  wire        twirl_consume = boundary & twirl_en;
  wire [31:0] row_write     = {32{row_valid}} & (32'd1 << row_group);
  wire        bypass        = boundary & row_write[31];
  wire        twirl_mask    = twirl_en & ~clear;

  // NEXT FRAME VALID
  // Each next-frame group is masked until its rows are written in the batch,
  // instead of being cleared at a batch start, so no clear gate follows the
  // parity trees.
  reg  [31:0] next_valid;
  wire [31:0] next_keep = next_valid & {32{~clear}};
  wire        tail_keep = next_keep[31] & ~bypass;

  always @(posedge clk) begin
    if (clear)
      next_valid <= 32'd0;
    else
      next_valid <= next_valid | row_write;
  end

  // TAIL SELECT
  reg tail_tree_used;

  always @(posedge clk) begin
    if (clear)
      tail_tree_used <= 1'b0;
    else if (boundary)
      tail_tree_used <= bypass;
  end

  // TWIRL REFILL
  // A boundary with twirl writes group 0 on its own edge, so the refill ends
  // one cycle before a back-to-back boundary.
  reg        refill_active;
  reg  [4:0] refill_group;
  reg        twirl_full;  // for the assertion
  wire [31:0] twirl_write = ({32{refill_active}} & (32'd1 << refill_group)) | {31'd0, twirl_consume};
  wire        advance     = refill_active | twirl_consume;

  always @(posedge clk) begin
    if (!rst_n) begin
      refill_active <= 1'b0;
      refill_group <= 5'd0;
      twirl_full <= 1'b0;
    end
    else if (batch_start) begin
      refill_active <= 1'b1;
      refill_group <= 5'd0;
      twirl_full <= 1'b0;
    end
    else if (twirl_consume) begin
      refill_active <= 1'b1;
      refill_group <= 5'd1;
      twirl_full <= 1'b0;
    end
    else if (refill_active) begin
      refill_group <= refill_group + 5'd1;

      if (refill_group == 5'd31) begin
        refill_active <= 1'b0;
        twirl_full <= 1'b1;
      end
    end
  end

  // CLOCK GATES
  wire [31:0] f_cur_clock;
  wire [31:0] f_next_clock;
  wire [31:0] twirl_clock;
  wire        tail_clock;

  generate
    for (g = 0; g < 32; g = g + 1) begin : band
      pfp_clock_gate f_cur_gate (
        .clk     (clk),
        .enable  (boundary | clear),
        .scan_en (scan_en),
        .gclk    (f_cur_clock[g])
      );

      pfp_clock_gate f_next_gate (
        .clk     (clk),
        .enable  (row_write[g]),
        .scan_en (scan_en),
        .gclk    (f_next_clock[g])
      );

      pfp_clock_gate twirl_gate (
        .clk     (clk),
        .enable  (twirl_write[g]),
        .scan_en (scan_en),
        .gclk    (twirl_clock[g])
      );
    end
  endgenerate

  pfp_clock_gate tail_gate (
    .clk     (clk),
    .enable  (bypass),
    .scan_en (scan_en),
    .gclk    (tail_clock)
  );

  // LANES
  wire [128*LANES-1:0] frames;
  wire [LANES-1:0]     lane_select;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      localparam [4:0] LANE_NUMBER = l;

      wire [4:0] pair_shot = tile_id[2:1] * LANES + LANE_NUMBER;
      wire [5:0] shot      = {pair_shot, tile_id[0]};

      assign lane_select[l] = rdo_lane == LANE_NUMBER[2:0];

      pfp_shot_lane shot_lane (
        .clk            (clk),
        .scan_en        (scan_en),
        .f_cur_clock    (f_cur_clock),
        .f_next_clock   (f_next_clock),
        .twirl_clock    (twirl_clock),
        .tail_clock     (tail_clock),
        .row_data       (row_data),
        .next_keep      (next_keep[30:0]),
        .tail_keep      (tail_keep),
        .twirl_mask     (twirl_mask),
        .tail_tree_used (tail_tree_used),
        .load           (batch_start),
        .advance        (advance),
        .seed           (seed),
        .shot           (shot),
        .f_cur          (frames[128*l +: 128])
      );
    end
  endgenerate

  // READOUT
  reg [127:0] selected;
  integer     index;

  always @* begin
    selected = 128'd0;

    for (index = 0; index < LANES; index = index + 1) begin
      selected = selected | (frames[128*index +: 128] & {128{lane_select[index]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !rdo_en)
      rdo_data <= 128'd0;
    else
      rdo_data <= selected;
  end

`ifdef PFP_ASSERT
  // TWIRL FULL AT BOUNDARY
  // Checked only once rst_n has been low for eight edges in a row. The tap
  // registers that drive rst_n, boundary and twirl_en start from random
  // values, and the five flops ahead of rst_n can hold it low for up to five
  // edges before the top's reset arrives. A reset of the minimum length
  // holds rst_n low for ten edges.
  reg [3:0] reset_edges = 4'd0;

  always @(posedge clk) begin
    if (reset_edges != 4'd8)
      reset_edges <= rst_n ? 4'd0 : reset_edges + 4'd1;

    if (reset_edges == 4'd8 && rst_n && twirl_consume) begin
      assert (twirl_full)
      else $error("pfp_tile: twirl not full at a boundary with twirl");
    end
  end
`endif

  // Chains are stitched at scan insertion.
  assign scan_out = 4'b0000;

endmodule
