// Head register of the row broadcast and its control at the top of the spine.
module pfp_head (
  input  wire         clk,
  input  wire         rst_sync_n,
  input  wire         scan_en,

  // sequencer issue stage
  input  wire         issue_boundary,
  input  wire         issue_twirl,
  input  wire         issue_batch_start,
  input  wire         issue_group_valid,
  input  wire [4:0]   issue_group,
  input  wire         issue_word_valid,
  input  wire [1:0]   issue_word_pair,
  input  wire [2:0]   issue_word_lane,
  input  wire [31:0]  seed,

  // tableau banks after the slot mux
  input  wire [511:0] slot_rows,

  // to the taps
  output wire [511:0] head_rows,
  output reg          head_row_valid,
  output reg  [4:0]   head_row_group,
  output reg          head_boundary,
  output reg          head_twirl,
  output reg          head_batch_start,
  output reg  [31:0]  head_seed,
  output reg  [3:0]   head_readout_enable,   // one per tile pair
  output reg  [2:0]   head_readout_lane
);

  // SRAM STAGE

  // Row control waits one cycle here while the banks read, so that it
  // reaches the head register together with the rows.
  reg       read_valid;
  reg [4:0] read_group;
  reg       read_word_valid;
  reg [1:0] read_word_pair;
  reg [2:0] read_word_lane;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
      read_word_valid <= 1'b0;
      read_group <= 5'd0;
      read_word_pair <= 2'd0;
      read_word_lane <= 3'd0;
    end else begin
      read_valid <= issue_group_valid;
      read_word_valid <= issue_word_valid;
      read_group <= issue_group;
      read_word_pair <= issue_word_pair;
      read_word_lane <= issue_word_lane;
    end
  end

  // ROW REGISTER

  // Gated by the row valid of the SRAM stage, so idle rows hold still and
  // the tiles' product arrays do not toggle between layers.
  genvar slot;
  genvar bit_index;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
      wire         slot_clk;
      wire [127:0] slot_in;
      reg  [127:0] slot_data;

      pfp_clock_gate u_gate (
        .clk     (clk),
        .enable  (read_valid),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_data <= slot_in;
      end

      for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin : gen_bit
        assign slot_in[bit_index] = slot_rows[4*bit_index + slot];
        assign head_rows[4*bit_index + slot] = slot_data[bit_index];
      end
    end
  endgenerate

  // CONTROL REGISTER

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      head_row_valid <= 1'b0;
      head_boundary <= 1'b0;
      head_twirl <= 1'b0;
      head_batch_start <= 1'b0;
      head_readout_enable <= 4'b0000;
      head_row_group <= 5'd0;
      head_readout_lane <= 3'd0;
    end else begin
      head_row_valid <= read_valid;
      head_boundary <= issue_boundary;
      head_twirl <= issue_twirl;
      head_batch_start <= issue_batch_start;
      head_readout_enable <= {4{read_word_valid}} & (4'b0001 << read_word_pair);
      head_row_group <= read_group;
      head_readout_lane <= read_word_lane;
    end
  end

  always @(posedge clk) begin
    if (issue_batch_start) begin
      head_seed <= seed;
    end
  end

endmodule
