// Control and status registers and tableau row staging on the core clock.
`include "pfp_params.vh"

module pfp_csr (
  input  wire         clk,
  input  wire         rst_sync_n,
  input  wire         reg_alive,          // register reset, synchronized

  // register port, core side
  input  wire         core_req,
  input  wire         core_we,
  input  wire [13:0]  core_addr,
  input  wire [31:0]  core_wdata,
  output reg          core_done,
  output reg  [31:0]  core_rdata,

  // tableau access
  output reg          access_request,
  output wire         access_write,
  output wire [2:0]   access_bank,
  output wire [7:0]   access_address,
  output wire [1:0]   access_word,
  output wire [127:0] access_write_data,
  input  wire         access_done,
  input  wire [31:0]  access_read_data,

  // sequencer and snapshot state
  input  wire         batch_open,
  input  wire         layer_running,
  input  wire         copy_running,
  input  wire         snap_full,
  input  wire         error_unknown,
  input  wire         error_order,
  input  wire         layer_started,
  input  wire         batch_ended,

  output reg  [31:0]  seed
);

  localparam [13:0] ADDRESS_ID = 14'h2000;
  localparam [13:0] ADDRESS_SEED = 14'h2001;
  localparam [13:0] ADDRESS_STATUS = 14'h2002;
  localparam [13:0] ADDRESS_ERROR = 14'h2003;
  localparam [13:0] ADDRESS_LAYER_COUNT = 14'h2004;
  localparam [13:0] ADDRESS_BATCH_COUNT = 14'h2005;

  localparam [31:0] IDENTITY = {16'h5046, 8'h01, 8'd`SHOTS_PER_TILE};

  // REQUEST

  // The register port launches core_we, core_addr and core_wdata from core
  // flops and holds them from core_req until core_done.
  reg         request_valid;
  reg         request_waiting;

  wire        request_decode;
  wire        request_tableau;
  wire [10:0] request_row;
  wire [1:0]  request_word;

  assign request_decode = request_valid & ~request_waiting;
  assign request_tableau = ~core_addr[13];
  assign request_row = core_addr[12:2];
  assign request_word = core_addr[1:0];

  // ROW STAGING

  // Words 0 to 2 of a row wait here. Word 3 commits the whole row as one
  // bank write only if the other three words of the same row are staged.
  // The staging, SEED and ROW_INCOMPLETE hold what register accesses wrote,
  // so only the register reset clears them. A core reset keeps them, because
  // the acknowledge of an access can reach the host after the core reset
  // has begun.
  reg  [31:0] stage_word0;
  reg  [31:0] stage_word1;
  reg  [31:0] stage_word2;
  reg  [2:0]  stage_valid;
  reg  [10:0] stage_row;

  wire stage_write;
  wire commit_write;
  wire row_complete;
  wire row_incomplete;

  assign stage_write = request_decode & request_tableau & core_we & (request_word != 2'd3);
  assign commit_write = request_decode & request_tableau & core_we & (request_word == 2'd3);
  assign row_complete = (stage_valid == 3'b111) & (stage_row == request_row);
  assign row_incomplete = commit_write & ~row_complete;

  always @(posedge clk) begin
    if (!reg_alive) begin
      stage_valid <= 3'b000;
      stage_row <= 11'd0;
    end else if (stage_write & (stage_row == request_row)) begin
      stage_valid <= stage_valid | (3'b001 << request_word);
    end else if (stage_write) begin
      stage_valid <= 3'b001 << request_word;
      stage_row <= request_row;
    end else if (commit_write) begin
      stage_valid <= 3'b000;
    end
  end

  always @(posedge clk) begin
    if (stage_write & (request_word == 2'd0)) begin
      stage_word0 <= core_wdata;
    end

    if (stage_write & (request_word == 2'd1)) begin
      stage_word1 <= core_wdata;
    end

    if (stage_write & (request_word == 2'd2)) begin
      stage_word2 <= core_wdata;
    end
  end

  // TABLEAU ACCESS

  wire tableau_read;
  wire access_start;

  assign tableau_read = request_decode & request_tableau & ~core_we;
  assign access_start = (tableau_read | (commit_write & row_complete));

  assign access_write = core_we;
  assign access_bank = core_addr[4:2];
  assign access_address = core_addr[12:5];
  assign access_word = request_word;
  assign access_write_data = {core_wdata, stage_word2, stage_word1, stage_word0};

  // REQUEST SEQUENCE

  // A request is decoded in the cycle after core_req. Tableau accesses wait
  // for their bank slot, everything else finishes at once.
  wire finish_now;

  assign finish_now = request_decode & ~access_start;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      request_valid <= 1'b0;
      request_waiting <= 1'b0;
      access_request <= 1'b0;
      core_done <= 1'b0;
    end else begin
      core_done <= finish_now | (request_waiting & access_done);

      if (core_req) begin
        request_valid <= 1'b1;
      end else if (finish_now | (request_waiting & access_done)) begin
        request_valid <= 1'b0;
      end

      if (access_start) begin
        request_waiting <= 1'b1;
        access_request <= 1'b1;
      end else if (access_done) begin
        request_waiting <= 1'b0;
        access_request <= 1'b0;
      end
    end
  end

  // REGISTERS

  reg        row_error;
  reg [1:0]  command_error;
  reg [31:0] layer_count;
  reg [31:0] batch_count;

  wire csr_write;
  wire [2:0] error_clear;
  wire [2:0] error_set;

  assign csr_write = request_decode & ~request_tableau & core_we;
  assign error_clear = (csr_write & (core_addr == ADDRESS_ERROR)) ? core_wdata[2:0] : 3'b000;
  assign error_set = {row_incomplete, error_order, error_unknown};

  always @(posedge clk) begin
    if (!reg_alive) begin
      seed <= 32'd0;
    end else if (csr_write & (core_addr == ADDRESS_SEED)) begin
      seed <= core_wdata;
    end
  end

  // An error event in the same cycle as its clear wins, so no event is lost.
  always @(posedge clk) begin
    if (!reg_alive) begin
      row_error <= 1'b0;
    end else begin
      row_error <= (row_error & ~error_clear[2]) | error_set[2];
    end
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      command_error <= 2'b00;
      layer_count <= 32'd0;
      batch_count <= 32'd0;
    end else begin
      command_error <= (command_error & ~error_clear[1:0]) | error_set[1:0];

      if (layer_started) begin
        layer_count <= layer_count + 32'd1;
      end

      if (batch_ended) begin
        batch_count <= batch_count + 32'd1;
      end
    end
  end

  // READ DATA

  reg [31:0] csr_read_data;

  always @* begin
    case (core_addr)
      ADDRESS_ID:          csr_read_data = IDENTITY;
      ADDRESS_SEED:        csr_read_data = seed;
      ADDRESS_STATUS:      csr_read_data = {28'd0, snap_full, copy_running, layer_running, batch_open};
      ADDRESS_ERROR:       csr_read_data = {29'd0, row_error, command_error};
      ADDRESS_LAYER_COUNT: csr_read_data = layer_count;
      ADDRESS_BATCH_COUNT: csr_read_data = batch_count;
      default:             csr_read_data = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      core_rdata <= 32'd0;
    end else if (request_waiting & access_done) begin
      core_rdata <= core_we ? 32'd0 : access_read_data;
    end else if (finish_now) begin
      core_rdata <= (core_we | request_tableau) ? 32'd0 : csr_read_data;
    end
  end

endmodule
