// Twirl generator giving four bits a clock from four combined LFSRs.
module pfp_twirl_gen (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        load,     // batch start
  input  wire        advance,  // four steps
  input  wire [31:0] seed,
  input  wire [5:0]  shot,
  output wire [3:0]  bits
);

  // SEED AND SHOT MIX
  wire [31:0] mixed = seed
                    ^ ({32{shot[0]}} & 32'h9E3779B9)
                    ^ ({32{shot[1]}} & 32'h7F4A7C15)
                    ^ ({32{shot[2]}} & 32'hF39CC060)
                    ^ ({32{shot[3]}} & 32'h5CEDC834)
                    ^ ({32{shot[4]}} & 32'hB5297A4D)
                    ^ ({32{shot[5]}} & 32'h68E31DA4);

  // An all-zero field would lock its LFSR, so bit 0 of that field is set.
  wire [31:0] start;

  assign start[4:1]   = mixed[4:1];
  assign start[0]     = mixed[0] | ~|mixed[4:1];
  assign start[11:6]  = mixed[11:6];
  assign start[5]     = mixed[5] | ~|mixed[11:6];
  assign start[20:13] = mixed[20:13];
  assign start[12]    = mixed[12] | ~|mixed[20:13];
  assign start[31:22] = mixed[31:22];
  assign start[21]    = mixed[21] | ~|mixed[31:22];

  // FOUR STEPS
  reg  [31:0]  state;
  wire [159:0] chain;

  assign chain[31:0] = state;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : step
      wire [31:0] now = chain[32*k +: 32];
      wire [31:0] after;

      assign bits[k] = now[0] ^ (now[5] & now[12]) ^ (now[12] & now[21]) ^ (now[5] & now[21]);

      assign after[4:0]   = {now[3] ^ now[0], now[4:1]};     // x^5 + x^3 + 1
      assign after[11:5]  = {now[11] ^ now[5], now[11:6]};   // x^7 + x^6 + 1
      assign after[20:12] = {now[17] ^ now[12], now[20:13]}; // x^9 + x^5 + 1
      assign after[31:21] = {now[30] ^ now[21], now[31:22]}; // x^11 + x^9 + 1

      assign chain[32*(k+1) +: 32] = after;
    end
  endgenerate

  // STATE
  wire state_clock;

  pfp_clock_gate state_gate (
    .clk     (clk),
    .enable  (load | advance),
    .scan_en (scan_en),
    .gclk    (state_clock)
  );

  always @(posedge state_clock) begin
    if (load)
      state <= start;
    else
      state <= chain[159:128];
  end

endmodule
