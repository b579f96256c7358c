// Layer sequencer: command acceptance, batch state, row group and readout issue.
`include "pfp_params.vh"

module pfp_sequencer #(
  parameter CREDITS = 8
) (
  input  wire        clk,
  input  wire        rst_async_n,
  input  wire        rst_sync_n,

  // layer command port
  input  wire        cmd_valid,
  input  wire [31:0] cmd_data,
  output wire        cmd_ready,

  // correction and snapshot state
  input  wire        credit_return,
  input  wire        snap_full,
  input  wire        copy_done,

  // issue stage
  output reg         issue_boundary,
  output reg         issue_twirl,
  output reg         issue_batch_start,
  output reg         issue_group_valid,
  output reg  [4:0]  issue_group,
  output reg  [3:0]  issue_layer,
  output reg         issue_word_valid,
  output reg         issue_word_copy,
  output reg  [1:0]  issue_word_pair,
  output reg  [2:0]  issue_word_lane,
  output reg  [5:0]  issue_word_shot,

  // status and events for the CSR block
  output reg         batch_open,
  output wire        layer_running,
  output reg         copy_running,
  output reg         error_unknown,
  output reg         error_order,
  output reg         layer_started,
  output reg         batch_ended
);

  localparam SHOTS = `SHOTS_PER_TILE;
  localparam WORDS = 4 * SHOTS;
  localparam [2:0] LAST_LANE = SHOTS - 1;
  localparam [4:0] LAST_WORD = WORDS - 1;

  localparam [3:0] OPCODE_BATCH_START = 4'h1;
  localparam [3:0] OPCODE_LAYER = 4'h2;
  localparam [3:0] OPCODE_BATCH_END = 4'h3;

  localparam [2:0] ACTION_BATCH_START = 3'd0;
  localparam [2:0] ACTION_LAYER = 3'd1;
  localparam [2:0] ACTION_BATCH_END = 3'd2;
  localparam [2:0] ACTION_UNKNOWN = 3'd3;
  localparam [2:0] ACTION_ORDER = 3'd4;

  // The tiles need 33 edges to fill T after a batch start, and the batch
  // start and the boundary travel the same pipeline, so the first boundary
  // is issued 33 edges after the batch start (the count runs 32 down to 0).
  localparam [5:0] FILL_EDGES = 6'd32;

  // COMMAND LOOK-AHEAD

  // The command is registered before it is judged, and cmd_ready comes
  // from a flop set one cycle ahead of the edge at which the command can
  // be taken. This keeps cmd_data and cmd_ready clear of internal logic.
  reg        lookahead_valid;
  reg  [3:0] lookahead_opcode;
  reg  [3:0] lookahead_layer;
  reg        ready;
  reg  [2:0] ready_action;

  wire accept;

  assign cmd_ready = ready & rst_async_n;
  assign accept = ready & cmd_valid & rst_async_n;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      lookahead_valid <= 1'b0;
    end else begin
      lookahead_valid <= cmd_valid & ~accept;
    end
  end

  always @(posedge clk) begin
    lookahead_opcode <= cmd_data[31:28];
    lookahead_layer <= cmd_data[3:0];
  end

  // ISSUE STATE

  reg        command_pending;
  reg  [2:0] command_action;
  reg  [3:0] command_layer;
  reg  [5:0] fill_left;
  reg  [4:0] credits;

  reg        word_active;
  reg        word_copy;
  reg  [4:0] word_index;
  reg        word_half;
  reg  [1:0] word_pair;
  reg  [2:0] word_lane;

  // START PREDICTION

  // Judged at edge X for a start at edge X+2 (accept at X+1, issue at X+2).
  // Group and word issue must be idle by then, so at most two words may be
  // left and each must find a credit. In a sustained run only one credit is
  // free before each edge, so the second word counts on the credit returned
  // at edge X. This is the one place where corr_ready reaches the command
  // logic, and only into a flop.
  wire groups_near_end;
  wire last_word_covered;
  wire two_words_covered;
  wire words_near_end;
  wire fill_near_end;
  wire layer_can_start;
  wire end_can_start;

  assign groups_near_end = ~issue_group_valid | (issue_group >= 5'd29);
  assign last_word_covered = (word_index == LAST_WORD) & (credits != 5'd0);
  assign two_words_covered = (word_index == LAST_WORD - 5'd1) & ((credits >= 5'd2) | ((credits == 5'd1) & credit_return));
  assign words_near_end = ~word_active | (~word_copy & (last_word_covered | two_words_covered));
  assign fill_near_end = (fill_left <= 6'd2);
  assign layer_can_start = groups_near_end & words_near_end & fill_near_end;
  assign end_can_start = groups_near_end & words_near_end & ~snap_full;

  // ACCEPTANCE

  reg [2:0] next_action;
  reg       next_allowed;

  always @* begin
    next_action = ACTION_UNKNOWN;
    next_allowed = 1'b1;
    case (lookahead_opcode)
      OPCODE_BATCH_START: begin
        if (batch_open) begin
          next_action = ACTION_ORDER;
        end else begin
          next_action = ACTION_BATCH_START;
          next_allowed = ~copy_running;
        end
      end
      OPCODE_LAYER: begin
        if (batch_open) begin
          next_action = ACTION_LAYER;
          next_allowed = layer_can_start;
        end else begin
          next_action = ACTION_ORDER;
        end
      end
      OPCODE_BATCH_END: begin
        if (batch_open) begin
          next_action = ACTION_BATCH_END;
          next_allowed = end_can_start;
        end else begin
          next_action = ACTION_ORDER;
        end
      end
      default: begin
        next_action = ACTION_UNKNOWN;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      ready <= 1'b0;
      ready_action <= ACTION_UNKNOWN;
    end else begin
      ready <= lookahead_valid & ~ready & ~command_pending & next_allowed;
      ready_action <= next_action;
    end
  end

  // batch state and errors
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      batch_open <= 1'b0;
      copy_running <= 1'b0;
      error_unknown <= 1'b0;
      error_order <= 1'b0;
    end else begin
      error_unknown <= accept & (ready_action == ACTION_UNKNOWN);
      error_order <= accept & (ready_action == ACTION_ORDER);

      if (accept & (ready_action == ACTION_BATCH_START)) begin
        batch_open <= 1'b1;
      end else if (accept & (ready_action == ACTION_BATCH_END)) begin
        batch_open <= 1'b0;
      end

      if (accept & (ready_action == ACTION_BATCH_END)) begin
        copy_running <= 1'b1;
      end else if (copy_done) begin
        copy_running <= 1'b0;
      end
    end
  end

  // command register
  wire command_taken;

  assign command_taken = accept & (ready_action != ACTION_UNKNOWN) & (ready_action != ACTION_ORDER);

  always @(posedge clk) begin
    if (command_taken) begin
      command_action <= ready_action;
      command_layer <= lookahead_layer;
    end
  end

  // LAYER, BATCH START AND BATCH END ISSUE

  wire groups_idle;
  wire words_idle;
  wire start_layer;
  wire start_end;
  wire start_batch;

  assign groups_idle = ~issue_group_valid | (issue_group == 5'd31);
  assign words_idle = ~word_active;
  assign start_layer = command_pending & (command_action == ACTION_LAYER) & groups_idle & words_idle & (fill_left == 6'd0);
  assign start_end = command_pending & (command_action == ACTION_BATCH_END) & groups_idle & words_idle;
  assign start_batch = command_pending & (command_action == ACTION_BATCH_START);

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      command_pending <= 1'b0;
    end else if (command_taken) begin
      command_pending <= 1'b1;
    end else if (start_layer | start_end | start_batch) begin
      command_pending <= 1'b0;
    end
  end

  // boundary and batch start
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_boundary <= 1'b0;
      issue_twirl <= 1'b0;
      issue_batch_start <= 1'b0;
      layer_started <= 1'b0;
      batch_ended <= 1'b0;
    end else begin
      issue_boundary <= start_layer | start_end;
      issue_twirl <= start_layer;
      issue_batch_start <= start_batch;
      layer_started <= start_layer;
      batch_ended <= start_end;
    end
  end

  // twirl fill wait
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      fill_left <= 6'd0;
    end else if (start_batch) begin
      fill_left <= FILL_EDGES;
    end else if (fill_left != 6'd0) begin
      fill_left <= fill_left - 6'd1;
    end
  end

  // row groups
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_group_valid <= 1'b0;
      issue_group <= 5'd0;
      issue_layer <= 4'd0;
    end else if (start_layer) begin
      issue_group_valid <= 1'b1;
      issue_group <= 5'd0;
      issue_layer <= command_layer;
    end else if (issue_group_valid & (issue_group != 5'd31)) begin
      issue_group <= issue_group + 5'd1;
    end else begin
      issue_group_valid <= 1'b0;
    end
  end

  // READOUT WORDS

  // A layer issues its words against correction credits. A batch end reads
  // every word twice, once for each shot, to copy one shot per cycle into
  // the snapshot, and takes no credit.
  wire       word_start;
  wire       word_pending;
  wire       current_copy;
  wire [4:0] current_index;
  wire       current_half;
  wire [1:0] current_pair;
  wire [2:0] current_lane;
  wire       word_issue;
  wire       word_last;

  assign word_start = start_layer | start_end;
  assign word_pending = word_start | word_active;
  assign current_copy = word_start ? start_end : word_copy;
  assign current_index = word_start ? 5'd0 : word_index;
  assign current_half = word_start ? 1'b0 : word_half;
  assign current_pair = word_start ? 2'd0 : word_pair;
  assign current_lane = word_start ? 3'd0 : word_lane;
  assign word_issue = word_pending & (current_copy | (credits != 5'd0));
  assign word_last = (current_index == LAST_WORD) & (~current_copy | current_half);

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      word_active <= 1'b0;
      word_copy <= 1'b0;
      word_index <= 5'd0;
      word_half <= 1'b0;
      word_pair <= 2'd0;
      word_lane <= 3'd0;
    end else begin
      word_active <= word_pending & ~(word_issue & word_last);
      word_copy <= current_copy;

      if (!word_issue) begin
        word_index <= current_index;
        word_half <= current_half;
        word_pair <= current_pair;
        word_lane <= current_lane;
      end else if (current_copy & ~current_half) begin
        word_index <= current_index;
        word_half <= 1'b1;
        word_pair <= current_pair;
        word_lane <= current_lane;
      end else begin
        word_index <= current_index + 5'd1;
        word_half <= 1'b0;
        if (current_lane == LAST_LANE) begin
          word_pair <= current_pair + 2'd1;
          word_lane <= 3'd0;
        end else begin
          word_pair <= current_pair;
          word_lane <= current_lane + 3'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_word_valid <= 1'b0;
      issue_word_copy <= 1'b0;
      issue_word_pair <= 2'd0;
      issue_word_lane <= 3'd0;
      issue_word_shot <= 6'd0;
    end else begin
      issue_word_valid <= word_issue;
      issue_word_copy <= current_copy;
      issue_word_pair <= current_pair;
      issue_word_lane <= current_lane;
      issue_word_shot <= {current_index, current_half};
    end
  end

  // credits
  always @(posedge clk) begin
    if (!rst_sync_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits - {4'd0, word_issue & ~current_copy} + {4'd0, credit_return};
    end
  end

  // STATUS

  assign layer_running = issue_group_valid | (word_active & ~word_copy) | (command_pending & (command_action == ACTION_LAYER));

endmodule
