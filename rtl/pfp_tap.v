// Tap register beside one tile pair, driving both tiles of the pair.
module pfp_tap (
  input  wire         clk,
  input  wire         rst_sync_n,
  input  wire         scan_en,

  // from the head register
  input  wire [511:0] head_rows,
  input  wire         head_row_valid,
  input  wire [4:0]   head_row_group,
  input  wire         head_boundary,
  input  wire         head_twirl,
  input  wire         head_batch_start,
  input  wire [31:0]  head_seed,
  input  wire         head_readout_enable,
  input  wire [2:0]   head_readout_lane,

  // to both tiles of the pair
  output wire [511:0] tile_row_data,
  output reg          tile_row_valid,
  output reg  [4:0]   tile_row_group,
  output reg          tile_boundary,
  output reg          tile_twirl_en,
  output reg          tile_batch_start,
  output reg  [31:0]  tile_seed,
  output reg          tile_readout_enable,
  output reg  [2:0]   tile_readout_lane,
  output reg          tile_rst_n
);

  // ROW REGISTER

  genvar slot;
  genvar bit_index;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
      wire         slot_clk;
      wire [127:0] slot_in;
      reg  [127:0] slot_data;

      pfp_clock_gate u_gate (
        .clk     (clk),
        .enable  (head_row_valid),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always @(posedge slot_clk) begin
        slot_data <= slot_in;
      end

      for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin : gen_bit
        assign slot_in[bit_index] = head_rows[4*bit_index + slot];
        assign tile_row_data[4*bit_index + slot] = slot_data[bit_index];
      end
    end
  endgenerate

  // CONTROL REGISTER

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      tile_row_valid <= 1'b0;
      tile_boundary <= 1'b0;
      tile_twirl_en <= 1'b0;
      tile_batch_start <= 1'b0;
      tile_readout_enable <= 1'b0;
      tile_row_group <= 5'd0;
      tile_readout_lane <= 3'd0;
    end else begin
      tile_row_valid <= head_row_valid;
      tile_boundary <= head_boundary;
      tile_twirl_en <= head_twirl;
      tile_batch_start <= head_batch_start;
      tile_readout_enable <= head_readout_enable;
      tile_row_group <= head_row_group;
      tile_readout_lane <= head_readout_lane;
    end
  end

  always @(posedge clk) begin
    if (head_batch_start) begin
      tile_seed <= head_seed;
    end
  end

  // TILE RESET

  // The tiles take the core reset one edge after the rest of the top, from
  // a flop beside them, so the reset net never crosses the spine unregistered.
  always @(posedge clk) begin
    tile_rst_n <= rst_sync_n;
  end

endmodule
