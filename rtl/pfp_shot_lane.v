// One shot lane holding the current frame, next frame and twirl of a shot.
module pfp_shot_lane (
  input  wire         clk,
  input  wire         scan_en,
  input  wire [31:0]  f_cur_clock,     // gated by group
  input  wire [31:0]  f_next_clock,
  input  wire [31:0]  twirl_clock,
  input  wire         tail_clock,
  input  wire [511:0] row_data,
  input  wire [30:0]  next_keep,       // group written in this batch
  input  wire         tail_keep,
  input  wire         twirl_mask,
  input  wire         tail_tree_used,
  input  wire         load,
  input  wire         advance,
  input  wire [31:0]  seed,
  input  wire [5:0]   shot,
  output wire [127:0] f_cur
);

  wire [127:0] f_next;
  wire [127:0] twirl;
  wire [3:0]   product;
  wire [3:0]   twirl_bits;

  genvar g;
  genvar j;
  genvar b;
  genvar i;

  // PARITY TREES
  // The tree nodes are kept because synthesis does not see the late arrival of
  // row_data and would otherwise trade the balanced tree for area.
  generate
    for (j = 0; j < 4; j = j + 1) begin : slot
      (* keep *) wire [255:1] node;

      for (b = 0; b < 128; b = b + 1) begin : leaf
        assign node[128 + b] = row_data[4*b + j] & f_cur[b];
      end

      for (i = 1; i < 128; i = i + 1) begin : level
        assign node[i] = node[2*i] ^ node[2*i + 1];
      end

      assign product[j] = node[1];
    end
  endgenerate

  // NEXT FRAME
  generate
    for (g = 0; g < 32; g = g + 1) begin : next
      reg [3:0] value;

      always @(posedge f_next_clock[g]) begin
        value <= product;
      end

      assign f_next[4*g +: 4] = value;
    end
  endgenerate

  // CURRENT FRAME
  generate
    for (g = 0; g < 31; g = g + 1) begin : current
      reg [3:0] value;

      always @(posedge f_cur_clock[g]) begin
        value <= (f_next[4*g +: 4] & {4{next_keep[g]}}) ^ (twirl[4*g +: 4] & {4{twirl_mask}});
      end

      assign f_cur[4*g +: 4] = value;
    end
  endgenerate

  // Bits 124 to 127 are held as two flops XORed on read. At a back-to-back
  // boundary the parity trees load tail_tree directly, so no gate follows the
  // trees on the boundary path.
  reg [3:0] tail_base;
  reg [3:0] tail_tree;

  always @(posedge f_cur_clock[31]) begin
    tail_base <= (f_next[127:124] & {4{tail_keep}}) ^ (twirl[127:124] & {4{twirl_mask}});
  end

  always @(posedge tail_clock) begin
    tail_tree <= product;
  end

  assign f_cur[127:124] = tail_base ^ (tail_tree & {4{tail_tree_used}});

  // TWIRL
  pfp_twirl_gen generator (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load),
    .advance (advance),
    .seed    (seed),
    .shot    (shot),
    .bits    (twirl_bits)
  );

  generate
    for (g = 0; g < 32; g = g + 1) begin : refill
      reg [3:0] value;

      always @(posedge twirl_clock[g]) begin
        value <= twirl_bits;
      end

      assign twirl[4*g +: 4] = value;
    end
  endgenerate

endmodule
