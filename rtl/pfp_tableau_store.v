// Eight tableau banks with the row-group read schedule and register access in idle slots.
module pfp_tableau_store (
  input  wire         clk,
  input  wire         rst_sync_n,

  // row group read from the sequencer issue stage
  input  wire         group_valid,
  input  wire [4:0]   group_index,
  input  wire [3:0]   group_layer,
  output wire [511:0] slot_rows,       // bit 4b+j is bit b of slot j

  // register access from the CSR block
  input  wire         access_request,
  input  wire         access_write,
  input  wire [2:0]   access_bank,
  input  wire [7:0]   access_address,
  input  wire [1:0]   access_word,
  input  wire [127:0] access_write_data,
  output reg          access_done,
  output reg  [31:0]  access_read_data
);

  // BROADCAST SCHEDULE

  // Group g uses banks 0-3 when g is even and banks 4-7 when it is odd,
  // so every bank is free on every other cycle of a layer.
  wire [7:0] broadcast_use;
  wire [7:0] group_address;

  assign broadcast_use[3:0] = {4{group_valid & ~group_index[0]}};
  assign broadcast_use[7:4] = {4{group_valid & group_index[0]}};
  assign group_address = {group_layer, group_index[4:1]};

  // REGISTER ACCESS

  reg       access_pending;
  reg       access_pending_write;
  reg [2:0] access_pending_bank;
  reg [1:0] access_pending_word;

  wire access_bank_busy;
  wire access_grant;

  assign access_bank_busy = broadcast_use[access_bank];
  assign access_grant = access_request & ~access_bank_busy & ~access_pending & ~access_done;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      access_pending <= 1'b0;
      access_done <= 1'b0;
    end else begin
      access_pending <= access_grant;
      access_done <= access_pending;
    end
  end

  always @(posedge clk) begin
    if (access_grant) begin
      access_pending_write <= access_write;
      access_pending_bank <= access_bank;
      access_pending_word <= access_word;
    end
  end

  // BANKS

  wire [1023:0] bank_read_data;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
      wire       access_here;
      wire       enable;
      wire       write;
      wire [7:0] address;

      assign access_here = access_grant & (access_bank == bank);
      assign enable = broadcast_use[bank] | access_here;
      assign write = access_here & access_write;
      assign address = broadcast_use[bank] ? group_address : access_address;

      pfp_tableau_bank u_bank (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (access_write_data),
        .read_data  (bank_read_data[128*bank +: 128])
      );
    end
  endgenerate

  // register read data
  wire [127:0] access_row;

  assign access_row = bank_read_data[128*access_pending_bank +: 128];

  always @(posedge clk) begin
    if (access_pending & ~access_pending_write) begin
      access_read_data <= access_row[32*access_pending_word +: 32];
    end
  end

  // SLOT MUX

  reg group_odd;

  always @(posedge clk) begin
    group_odd <= group_index[0];
  end

  genvar bit_index;
  genvar slot;
  generate
    for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin : gen_row_bit
      for (slot = 0; slot < 4; slot = slot + 1) begin : gen_slot
        assign slot_rows[4*bit_index + slot] = group_odd ? bank_read_data[128*(slot + 4) + bit_index] : bank_read_data[128*slot + bit_index];
      end
    end
  endgenerate

endmodule
