// Readout gather, correction bit mapping, correction FIFO and snapshot copy.
`include "pfp_params.vh"

module pfp_pulse_merge #(
  parameter READ_DELAY = 5,          // edges from word issue to the gather register
  parameter DEPTH = 8                // correction FIFO entries, both output registers included
) (
  input  wire          clk,
  input  wire          rst_async_n,
  input  wire          rst_sync_n,
  input  wire          scan_en,

  // readout word tag from the sequencer issue stage
  input  wire          issue_word_valid,
  input  wire          issue_word_copy,
  input  wire [5:0]    issue_word_shot,

  // tile readout, tile t at bits 128t+127:128t
  input  wire [1023:0] readout_data,

  // correction port
  output wire          corr_valid,
  output wire [255:0]  corr_data,
  input  wire          corr_ready,
  output wire          credit_return,

  // snapshot copy
  output wire          copy_we,
  output wire [5:0]    copy_addr,
  output wire [63:0]   copy_x,
  output wire [63:0]   copy_z,
  output reg           copy_done
);

  localparam LAST_SHOT = 8 * `SHOTS_PER_TILE - 1;
  localparam ENTRIES = DEPTH - 2;
  localparam [3:0] LAST_ENTRY = ENTRIES - 1;

  // WORD TAG DELAY

  // The tag follows the word through the broadcast and tile output stages
  // and meets it at the gather register.
  reg [READ_DELAY:1] tag_valid;
  reg [READ_DELAY:1] tag_copy;
  reg [6*READ_DELAY-1:0] tag_shot;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_valid <= {READ_DELAY{1'b0}};
      tag_copy <= {READ_DELAY{1'b0}};
      tag_shot <= {6*READ_DELAY{1'b0}};
    end else begin
      tag_valid <= {tag_valid[READ_DELAY-1:1], issue_word_valid};
      tag_copy <= {tag_copy[READ_DELAY-1:1], issue_word_copy};
      tag_shot <= {tag_shot[6*READ_DELAY-7:0], issue_word_shot};
    end
  end

  // GATHER

  // Tiles that are not selected drive zero, so each column is an OR.
  wire [127:0] column_even;
  wire [127:0] column_odd;

  assign column_even = readout_data[127:0] | readout_data[383:256] | readout_data[639:512] | readout_data[895:768];
  assign column_odd = readout_data[255:128] | readout_data[511:384] | readout_data[767:640] | readout_data[1023:896];

  wire gather_clk;
  reg [127:0] gather_even;
  reg [127:0] gather_odd;

  pfp_clock_gate u_gate_gather (
    .clk     (clk),
    .enable  (tag_valid[READ_DELAY-1]),
    .scan_en (scan_en),
    .gclk    (gather_clk)
  );

  always @(posedge gather_clk) begin
    gather_even <= column_even;
    gather_odd <= column_odd;
  end

  wire       gather_valid;
  wire       gather_copy;
  wire [5:0] gather_shot;

  assign gather_valid = tag_valid[READ_DELAY];
  assign gather_copy = tag_copy[READ_DELAY];
  assign gather_shot = tag_shot[6*READ_DELAY-1 -: 6];

  // BIT MAPPING

  // Qubit q of shot 2w+h takes corr_data bits 4q+2h (phase negation from x)
  // and 4q+2h+1 (virtual-Z offset from z).
  wire [255:0] mapped_word;

  genvar qubit;
  generate
    for (qubit = 0; qubit < 64; qubit = qubit + 1) begin : gen_qubit
      assign mapped_word[4*qubit + 0] = gather_even[2*qubit];
      assign mapped_word[4*qubit + 1] = gather_even[2*qubit + 1];
      assign mapped_word[4*qubit + 2] = gather_odd[2*qubit];
      assign mapped_word[4*qubit + 3] = gather_odd[2*qubit + 1];
    end
  endgenerate

  // SNAPSHOT COPY

  wire [127:0] copy_frame;

  assign copy_we = gather_valid & gather_copy;
  assign copy_addr = gather_shot;
  assign copy_frame = gather_shot[0] ? gather_odd : gather_even;

  generate
    for (qubit = 0; qubit < 64; qubit = qubit + 1) begin : gen_copy
      assign copy_x[qubit] = copy_frame[2*qubit];
      assign copy_z[qubit] = copy_frame[2*qubit + 1];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      copy_done <= 1'b0;
    end else begin
      copy_done <= copy_we & (copy_addr == LAST_SHOT);
    end
  end

  // CORRECTION FIFO

  // The sequencer issues a word only against a free entry, so a word that
  // reaches the gather register always has room. Two output registers take
  // turns at driving the port. corr_ready moves only the select and the valid
  // flags, and the wide registers load from state that is already
  // registered, so the late input reaches a handful of flops and not the
  // 512 data enables.
  reg         show_b;
  reg         valid_a;
  reg         valid_b;
  reg [255:0] data_a;
  reg [255:0] data_b;
  reg [3:0]   write_pointer;
  reg [3:0]   read_pointer;
  reg [3:0]   stored;

  wire         shown_valid;
  wire         other_valid;
  wire         in_valid;
  wire         pop;
  wire         room;
  wire         bypass;
  wire         push;
  wire         take;
  wire         next_valid;
  wire [255:0] next_word;
  wire         load_shown;
  wire         load_other;
  wire         load_a;
  wire         load_b;

  assign shown_valid = show_b ? valid_b : valid_a;
  assign other_valid = show_b ? valid_a : valid_b;
  assign in_valid = gather_valid & ~gather_copy;
  assign pop = shown_valid & corr_ready & rst_async_n;
  assign room = ~shown_valid | ~other_valid;
  assign bypass = in_valid & room & (stored == 4'd0);
  assign push = in_valid & ~bypass;
  assign take = room & (stored != 4'd0);

  // entries
  wire [256*ENTRIES-1:0] entry_data;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : gen_entry
      wire        entry_clk;
      reg [255:0] data;

      pfp_clock_gate u_gate (
        .clk     (clk),
        .enable  (in_valid & (write_pointer == entry)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= mapped_word;
      end

      assign entry_data[256*entry +: 256] = data;
    end
  endgenerate

  // pointers
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      stored <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 4'd0 : write_pointer + 4'd1;
      end

      if (take) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? 4'd0 : read_pointer + 4'd1;
      end

      stored <= stored + {3'd0, push} - {3'd0, take};
    end
  end

  // output registers
  // The oldest word goes to the shown register when it is empty, else to
  // the other one. A pop hands the port to the other register.
  assign next_valid = take | bypass;
  assign next_word = take ? entry_data[256*read_pointer +: 256] : mapped_word;
  assign load_shown = next_valid & ~shown_valid;
  assign load_other = next_valid & shown_valid & ~other_valid;
  assign load_a = show_b ? load_other : load_shown;
  assign load_b = show_b ? load_shown : load_other;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      show_b <= 1'b0;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
    end else begin
      show_b <= show_b ^ pop;
      valid_a <= load_a | (valid_a & ~(pop & ~show_b));
      valid_b <= load_b | (valid_b & ~(pop & show_b));
    end
  end

  // Gated like the entries, so that the 512 flops stay off the free
  // branch of the core tree.
  wire clk_a;
  wire clk_b;

  pfp_clock_gate u_gate_a (
    .clk     (clk),
    .enable  (load_a),
    .scan_en (scan_en),
    .gclk    (clk_a)
  );

  pfp_clock_gate u_gate_b (
    .clk     (clk),
    .enable  (load_b),
    .scan_en (scan_en),
    .gclk    (clk_b)
  );

  always @(posedge clk_a) begin
    data_a <= next_word;
  end

  always @(posedge clk_b) begin
    data_b <= next_word;
  end

  assign corr_valid = shown_valid & rst_async_n;
  assign corr_data = show_b ? data_b : data_a;
  assign credit_return = pop;

endmodule
