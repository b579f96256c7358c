`include "pfp_params.vh"

module pfp_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND CODES
  localparam int SHOTS_PER_TILE = `SHOTS_PER_TILE;
  localparam int SHOTS = 8 * SHOTS_PER_TILE;
  localparam int WORDS = 4 * SHOTS_PER_TILE;
  localparam int LAYERS = 16;
  localparam int ROWS = 128;

  localparam logic [3:0] BATCH_START = 4'h1;
  localparam logic [3:0] LAYER = 4'h2;
  localparam logic [3:0] BATCH_END = 4'h3;

  localparam logic [13:0] ID_ADDRESS = 14'h2000;
  localparam logic [13:0] SEED_ADDRESS = 14'h2001;
  localparam logic [13:0] STATUS_ADDRESS = 14'h2002;
  localparam logic [13:0] ERROR_ADDRESS = 14'h2003;
  localparam logic [13:0] LAYER_COUNT_ADDRESS = 14'h2004;
  localparam logic [13:0] BATCH_COUNT_ADDRESS = 14'h2005;

  localparam logic [2:0] UNKNOWN_OPCODE = 3'b001;
  localparam logic [2:0] ORDER = 3'b010;
  localparam logic [2:0] ROW_INCOMPLETE = 3'b100;

  localparam logic [31:0] ID_VALUE = {16'h5046, 8'h01, 8'(SHOTS_PER_TILE)};
  localparam logic [31:0] CASE_MAGIC = 32'h50465031;

  localparam real RD_PERIOD = 2.0;
  localparam real REG_PERIOD = 4.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RD_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 8;
  localparam int LATENCY_LIMIT = 11;
  localparam int LAYER_PERIOD = 32;
  localparam int PROMPT_LIMIT = 4;
  localparam int REG_TIMEOUT = 200;

  // BENCH CLOCKS
  // Every process of the bench runs on these. They drive the functional
  // clock pins in every run but the capture run.
  logic clk_core = 1'b0;
  logic clk_rd = 1'b0;
  logic clk_reg = 1'b0;

  // DUT PORTS
  logic core_clock_pin = 1'b0;
  logic rd_clock_pin = 1'b0;
  logic reg_clock_pin = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rd_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = 32'd0;
  wire cmd_ready;

  wire corr_valid;
  wire [255:0] corr_data;
  logic corr_ready = 1'b1;

  logic snap_rd_en = 1'b0;
  logic [5:0] snap_addr = 6'd0;
  logic snap_release = 1'b0;
  wire snap_rd_valid;
  wire [63:0] snap_x;
  wire [63:0] snap_z;
  wire snap_avail;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [13:0] reg_addr = 14'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic clk_scan0 = 1'b0;
  logic clk_scan1 = 1'b0;
  logic clk_scan2 = 1'b0;
  logic clk_scan3 = 1'b0;
  logic [38:0] scan_in = 39'd0;
  wire [38:0] scan_out;

  pfp_top dut (
    .clk_core      (core_clock_pin),
    .clk_rd        (rd_clock_pin),
    .clk_reg       (reg_clock_pin),
    .rst_core_n    (rst_core_n),
    .rst_rd_n      (rst_rd_n),
    .rst_reg_n     (rst_reg_n),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .corr_valid    (corr_valid),
    .corr_data     (corr_data),
    .corr_ready    (corr_ready),
    .snap_rd_en    (snap_rd_en),
    .snap_addr     (snap_addr),
    .snap_release  (snap_release),
    .snap_rd_valid (snap_rd_valid),
    .snap_x        (snap_x),
    .snap_z        (snap_z),
    .snap_avail    (snap_avail),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_scan0     (clk_scan0),
    .clk_scan1     (clk_scan1),
    .clk_scan2     (clk_scan2),
    .clk_scan3     (clk_scan3),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Edges are placed on an absolute grid so that the mean period is exact
  // after rounding to the picosecond, and the three start phases differ so
  // that the domains slide past one another.
  // In the capture run one process makes a single waveform of SCAN_PERIOD for
  // the four scan pins and the three bench clocks, so that every edge is the
  // same edge, and the functional clock pins stay low.
  localparam real SCAN_PERIOD = 2.0;
  real core_period = 0.8888;

  function automatic bit capture_run();
    string name;
    return $value$plusargs("test=%s", name) != 0 && name == "capture";
  endfunction

  initial begin : core_clock
    real edge_time;
    bit scan_clocks;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.8888;
    end
    scan_clocks = capture_run();
    if (scan_clocks) core_period = SCAN_PERIOD;
    edge_time = 0.1;
    forever begin
      #(edge_time - $realtime);
      clk_core = ~clk_core;
      if (scan_clocks) begin
        clk_rd = clk_core;
        clk_reg = clk_core;
        clk_scan0 = clk_core;
        clk_scan1 = clk_core;
        clk_scan2 = clk_core;
        clk_scan3 = clk_core;
      end else begin
        core_clock_pin = clk_core;
      end
      edge_time = edge_time + core_period / 2.0;
    end
  end

  initial begin : rd_clock
    real edge_time;
    edge_time = 0.3711;
    if (!capture_run()) begin
      forever begin
        #(edge_time - $realtime);
        clk_rd = ~clk_rd;
        rd_clock_pin = clk_rd;
        edge_time = edge_time + RD_PERIOD / 2.0;
      end
    end
  end

  initial begin : reg_clock
    real edge_time;
    edge_time = 1.2345;
    if (!capture_run()) begin
      forever begin
        #(edge_time - $realtime);
        clk_reg = ~clk_reg;
        reg_clock_pin = clk_reg;
        edge_time = edge_time + REG_PERIOD / 2.0;
      end
    end
  end

  // FAILURES AND RANDOM NUMBERS
  int failures = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    end
    $finish;
  endtask

  // Own generator, so that runs repeat exactly on any simulator.
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // REFERENCE ARITHMETIC
  logic [31:0] twirl_state [SHOTS];

  function automatic logic [31:0] shot_mix(int shot);
    logic [31:0] constants [6];
    logic [31:0] mix;
    constants[0] = 32'h9E3779B9;
    constants[1] = 32'h7F4A7C15;
    constants[2] = 32'hF39CC060;
    constants[3] = 32'h5CEDC834;
    constants[4] = 32'hB5297A4D;
    constants[5] = 32'h68E31DA4;
    mix = 32'd0;
    for (int i = 0; i < 6; i++) begin
      if (shot[i]) begin
        mix = mix ^ constants[i];
      end
    end
    return mix;
  endfunction

  function automatic logic [31:0] twirl_load(logic [31:0] seed, int shot);
    logic [31:0] state;
    state = seed ^ shot_mix(shot);
    if (state[4:0] == 5'd0) state[0] = 1'b1;
    if (state[11:5] == 7'd0) state[5] = 1'b1;
    if (state[20:12] == 9'd0) state[12] = 1'b1;
    if (state[31:21] == 11'd0) state[21] = 1'b1;
    return state;
  endfunction

  function automatic logic twirl_output(logic [31:0] state);
    logic a;
    logic b;
    logic c;
    logic d;
    a = state[0];
    b = state[5];
    c = state[12];
    d = state[21];
    return a ^ (b & c) ^ (c & d) ^ (b & d);
  endfunction

  function automatic logic [31:0] twirl_next(logic [31:0] state);
    logic [4:0] lfsr_a;
    logic [6:0] lfsr_b;
    logic [8:0] lfsr_c;
    logic [10:0] lfsr_d;
    lfsr_a = state[4:0];
    lfsr_b = state[11:5];
    lfsr_c = state[20:12];
    lfsr_d = state[31:21];
    lfsr_a = {lfsr_a[3] ^ lfsr_a[0], lfsr_a[4:1]};
    lfsr_b = {lfsr_b[6] ^ lfsr_b[0], lfsr_b[6:1]};
    lfsr_c = {lfsr_c[5] ^ lfsr_c[0], lfsr_c[8:1]};
    lfsr_d = {lfsr_d[9] ^ lfsr_d[0], lfsr_d[10:1]};
    return {lfsr_d, lfsr_c, lfsr_b, lfsr_a};
  endfunction

  // Next 128 stream bits of a shot, advancing its generator state.
  function automatic logic [127:0] twirl_block(int shot);
    logic [127:0] block;
    logic [31:0] state;
    state = twirl_state[shot];
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      block[bit_index] = twirl_output(state);
      state = twirl_next(state);
    end
    twirl_state[shot] = state;
    return block;
  endfunction

  function automatic logic [255:0] pack_word(logic [127:0] even_frame, logic [127:0] odd_frame);
    logic [255:0] word;
    for (int q = 0; q < 64; q++) begin
      word[4 * q + 0] = even_frame[2 * q];
      word[4 * q + 1] = even_frame[2 * q + 1];
      word[4 * q + 2] = odd_frame[2 * q];
      word[4 * q + 3] = odd_frame[2 * q + 1];
    end
    return word;
  endfunction

  function automatic logic [127:0] unpack_frame(logic [255:0] word, int half);
    logic [127:0] frame;
    for (int q = 0; q < 64; q++) begin
      frame[2 * q] = word[4 * q + 2 * half];
      frame[2 * q + 1] = word[4 * q + 2 * half + 1];
    end
    return frame;
  endfunction

  function automatic int count_ones(logic [255:0] value);
    int total = 0;
    for (int i = 0; i < 256; i++) begin
      total += int'(value[i]);
    end
    return total;
  endfunction

  function automatic int lowest_one(logic [255:0] value);
    for (int i = 0; i < 256; i++) begin
      if (value[i]) return i;
    end
    return -1;
  endfunction

  // TABLEAU MODEL
  logic [127:0] tableau_model [LAYERS][ROWS];
  bit tableau_known [LAYERS][ROWS];

  // A row write that may meet a running layer keeps its old and new data and
  // the times in picoseconds of its word 3 request and acknowledge (ack_time
  // is negative while the write is open).
  typedef struct packed {
    int layer;
    int row;
    logic [127:0] old_data;
    logic [127:0] new_data;
    longint request_time;
    longint ack_time;
  } row_write_t;

  row_write_t tracked_writes [$];
  logic [127:0] run_old [ROWS];
  logic [127:0] run_new [ROWS];

  // CHECKED ROWS
  // A run that loads only some rows leaves the others unknown. Every row it
  // writes is zero in the unknown columns, so an unknown frame bit never
  // reaches a checked one, and only checked frame bits are compared. The words
  // of a batch's first layer are the twirl alone, so all their bits are.
  logic [127:0] checked_bits = '1;
  logic [63:0] checked_x = '1;
  logic [63:0] checked_z = '1;

  function automatic void choose_checked_rows();
    checked_bits = '0;
    for (int group = 0; group < 32; group++) begin
      checked_bits[4 * group + random_below(4)] = 1'b1;
    end
    checked_bits[127:124] = 4'hF;
    for (int q = 0; q < 64; q++) begin
      checked_x[q] = checked_bits[2 * q];
      checked_z[q] = checked_bits[2 * q + 1];
    end
  endfunction

  function automatic logic [127:0] random_row();
    return random128() & checked_bits;
  endfunction

  function automatic int random_checked_row();
    int row;
    do begin
      row = random_below(ROWS);
    end while (!checked_bits[row]);
    return row;
  endfunction

  // staging model
  int stage_layer = -1;
  int stage_row = -1;
  logic [2:0] stage_valid = 3'b000;
  logic [31:0] stage_word [3];

  // CSR MODEL
  bit batch_open_model = 1'b0;
  logic [31:0] seed_model = 32'd0;
  logic [2:0] error_model = 3'b000;
  int layer_count_model = 0;
  int batch_count_model = 0;

  // FRAME MODEL
  logic [127:0] frame_expect [SHOTS];
  logic [127:0] frame_alternate [SHOTS];
  logic [127:0] frame_ambiguous [SHOTS];
  int current_layer = -1;
  longint current_start = 0;
  int ambiguous_words = 0;
  int ambiguous_layer = -1;
  bit row_old_seen [ROWS];
  bit row_new_seen [ROWS];
  int rows_seen_old = 0;
  int rows_seen_new = 0;

  typedef struct packed {
    logic [255:0] expect_data;
    logic [255:0] alternate;
    logic [255:0] ambiguous;
    logic [255:0] compared;
    int command_number;
    int layer;
    int word;
  } word_t;

  word_t expected_words [$];
  int layer_sequence = 0;
  longint layer_accept_edge [$];
  longint layer_present_edge [$];
  longint words_transferred = 0;
  longint words_checked = 0;

  // SNAPSHOT MODEL
  logic [63:0] snap_latest_x [64];
  logic [63:0] snap_latest_z [64];
  bit snap_latest_valid = 1'b0;
  bit snap_discarded = 1'b0;
  bit release_pending_new = 1'b0;
  logic [63:0] snap_reference_x [64];
  logic [63:0] snap_reference_z [64];

  // MODEL FILE
  bit model_mode = 1'b0;
  logic [31:0] case_words [0:65535];
  int case_correction_base = 0;
  int case_correction_index = 0;
  int case_snapshot_base = 0;

  // RESETS OF THE MODELS
  // SEED, ROW_INCOMPLETE and the staging hold what register writes left, so
  // only the register reset clears them.
  function automatic void core_reset_models();
    expected_words.delete();
    batch_open_model = 1'b0;
    error_model = error_model & ROW_INCOMPLETE;
    layer_count_model = 0;
    batch_count_model = 0;
    current_layer = -1;
    ambiguous_words = 0;
    for (int s = 0; s < SHOTS; s++) begin
      frame_ambiguous[s] = '0;
    end
    if (snap_latest_valid) begin
      snap_discarded = 1'b1;
    end
  endfunction

  function automatic void register_reset_models();
    seed_model = 32'd0;
    error_model = error_model & ~ROW_INCOMPLETE;
    stage_layer = -1;
    stage_row = -1;
    stage_valid = 3'b000;
  endfunction

  // Rows of a layer as one run used them, from its acceptance t0 to the
  // acceptance of the next command t1.
  function automatic longint picoseconds(real time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  function automatic void run_rows(int layer, longint t0, longint t1);
    for (int r = 0; r < ROWS; r++) begin
      run_old[r] = tableau_model[layer][r];
      run_new[r] = tableau_model[layer][r];
    end
    foreach (tracked_writes[i]) begin
      if (tracked_writes[i].layer == layer) begin
        if (tracked_writes[i].request_time >= t1) begin
          run_old[tracked_writes[i].row] = tracked_writes[i].old_data;
          run_new[tracked_writes[i].row] = tracked_writes[i].old_data;
        end else if (tracked_writes[i].ack_time >= 0 && tracked_writes[i].ack_time <= t0) begin
          run_old[tracked_writes[i].row] = tracked_writes[i].new_data;
          run_new[tracked_writes[i].row] = tracked_writes[i].new_data;
        end else begin
          run_old[tracked_writes[i].row] = tracked_writes[i].old_data;
          run_new[tracked_writes[i].row] = tracked_writes[i].new_data;
        end
      end
    end
  endfunction

  function automatic logic [127:0] multiply_old(logic [127:0] frame);
    logic [127:0] product;
    for (int r = 0; r < ROWS; r++) begin
      product[r] = ^(run_old[r] & frame);
    end
    return product;
  endfunction

  function automatic logic [127:0] multiply_new(logic [127:0] frame);
    logic [127:0] product;
    for (int r = 0; r < ROWS; r++) begin
      product[r] = ^(run_new[r] & frame);
    end
    return product;
  endfunction

  function automatic bit frames_resolved();
    for (int s = 0; s < SHOTS; s++) begin
      if (frame_ambiguous[s] != '0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void start_layer(int layer, longint taken_edge);
    logic [127:0] mask;
    logic [127:0] twirl;
    logic [127:0] product_old;
    logic [127:0] product_new;
    word_t entry;

    for (int r = 0; r < ROWS; r++) begin
      if (checked_bits[r] && !tableau_known[layer][r]) begin
        fail($sformatf("bench error: layer %0d row %0d used before the bench wrote it", layer, r));
        break;
      end
    end
    if (!frames_resolved()) begin
      fail("bench error: a layer was accepted before the previous frames were resolved");
    end

    mask = '0;
    if (current_layer >= 0) begin
      run_rows(current_layer, current_start, picoseconds($realtime));
      for (int r = 0; r < ROWS; r++) begin
        mask[r] = (run_old[r] != run_new[r]);
      end
    end

    for (int s = 0; s < SHOTS; s++) begin
      twirl = twirl_block(s);
      if (current_layer < 0) begin
        product_old = '0;
        product_new = '0;
      end else begin
        product_old = multiply_old(frame_expect[s]);
        product_new = (mask == '0) ? product_old : multiply_new(frame_expect[s]);
      end
      frame_expect[s] = product_old ^ twirl;
      frame_alternate[s] = product_new ^ twirl;
      frame_ambiguous[s] = mask;
    end

    if (mask != '0) begin
      ambiguous_words = WORDS;
      ambiguous_layer = current_layer;
      for (int r = 0; r < ROWS; r++) begin
        row_old_seen[r] = 1'b0;
        row_new_seen[r] = 1'b0;
      end
    end

    for (int w = 0; w < WORDS; w++) begin
      entry.expect_data = pack_word(frame_expect[2 * w], frame_expect[2 * w + 1]);
      entry.alternate = pack_word(frame_alternate[2 * w], frame_alternate[2 * w + 1]);
      entry.ambiguous = pack_word(mask, mask);
      entry.compared = (current_layer < 0) ? '1 : pack_word(checked_bits, checked_bits);
      entry.command_number = layer_sequence;
      entry.layer = layer;
      entry.word = w;
      if (model_mode) begin
        logic [255:0] file_word;
        for (int k = 0; k < 8; k++) begin
          file_word[32 * k +: 32] = case_words[case_correction_base + 8 * case_correction_index + k];
        end
        if (file_word != entry.expect_data) begin
          fail($sformatf("bench scoreboard and model file disagree at correction word %0d", case_correction_index));
        end
        entry.expect_data = file_word;
        case_correction_index++;
      end
      expected_words.push_back(entry);
    end

    layer_accept_edge.push_back(taken_edge);
    layer_present_edge.push_back(-1);
    layer_sequence++;
    current_layer = layer;
    current_start = picoseconds($realtime);
    layer_count_model++;
  endfunction

  function automatic void end_batch();
    logic [127:0] snapshot;

    if (!frames_resolved()) begin
      fail("bench error: a batch end was accepted before the frames were resolved");
    end
    if (current_layer >= 0) begin
      run_rows(current_layer, current_start, picoseconds($realtime));
      for (int r = 0; r < ROWS; r++) begin
        if (run_old[r] != run_new[r]) begin
          fail("bench error: the last layer of a batch met a row write");
          break;
        end
      end
    end

    for (int s = 0; s < SHOTS; s++) begin
      snapshot = (current_layer < 0) ? '0 : multiply_old(frame_expect[s]);
      for (int q = 0; q < 64; q++) begin
        snap_latest_x[s][q] = snapshot[2 * q];
        snap_latest_z[s][q] = snapshot[2 * q + 1];
      end
      if (model_mode) begin
        logic [63:0] file_x;
        logic [63:0] file_z;
        file_x = {case_words[case_snapshot_base + 4 * s + 1], case_words[case_snapshot_base + 4 * s]};
        file_z = {case_words[case_snapshot_base + 4 * s + 3], case_words[case_snapshot_base + 4 * s + 2]};
        if (file_x != snap_latest_x[s] || file_z != snap_latest_z[s]) begin
          fail($sformatf("bench scoreboard and model file disagree at snapshot shot %0d", s));
        end
        snap_latest_x[s] = file_x;
        snap_latest_z[s] = file_z;
      end
    end

    snap_latest_valid = 1'b1;
    snap_discarded = 1'b0;
    release_pending_new = 1'b0;
    batch_open_model = 1'b0;
    batch_count_model++;
    current_layer = -1;
  endfunction

  // Returns 1 when the command is one that the block must take at once.
  function automatic bit command_accepted(logic [31:0] data, longint taken_edge);
    bit prompt = 1'b0;
    case (data[31:28])
      BATCH_START: begin
        if (batch_open_model) begin
          error_model = error_model | ORDER;
          prompt = 1'b1;
        end else begin
          batch_open_model = 1'b1;
          current_layer = -1;
          for (int s = 0; s < SHOTS; s++) begin
            twirl_state[s] = twirl_load(seed_model, s);
            frame_expect[s] = '0;
            frame_ambiguous[s] = '0;
          end
        end
      end
      LAYER: begin
        if (batch_open_model) begin
          start_layer(int'(data[3:0]), taken_edge);
        end else begin
          error_model = error_model | ORDER;
          prompt = 1'b1;
        end
      end
      BATCH_END: begin
        if (batch_open_model) begin
          end_batch();
        end else begin
          error_model = error_model | ORDER;
          prompt = 1'b1;
        end
      end
      default: begin
        error_model = error_model | UNKNOWN_OPCODE;
        prompt = 1'b1;
      end
    endcase
    return prompt;
  endfunction

  function automatic void resolve_word(word_t entry, logic [255:0] observed);
    logic [127:0] seen;
    logic [127:0] old_frame;
    logic [127:0] new_frame;
    for (int half = 0; half < 2; half++) begin
      seen = unpack_frame(observed, half);
      old_frame = unpack_frame(entry.expect_data, half);
      new_frame = unpack_frame(entry.alternate, half);
      for (int r = 0; r < ROWS; r++) begin
        if (checked_bits[r] && old_frame[r] != new_frame[r]) begin
          if (seen[r] == old_frame[r]) begin
            row_old_seen[r] = 1'b1;
          end else begin
            row_new_seen[r] = 1'b1;
          end
        end
      end
      frame_expect[2 * entry.word + half] = seen;
      frame_ambiguous[2 * entry.word + half] = '0;
    end
    ambiguous_words--;
    if (ambiguous_words == 0) begin
      for (int r = 0; r < ROWS; r++) begin
        if (row_old_seen[r] && row_new_seen[r]) begin
          fail($sformatf("row %0d of layer %0d was used partly old and partly new", r, ambiguous_layer));
        end else if (row_old_seen[r]) begin
          rows_seen_old++;
        end else if (row_new_seen[r]) begin
          rows_seen_new++;
        end
      end
    end
  endfunction

  function automatic void check_word(word_t entry, logic [255:0] observed);
    logic [255:0] differ;
    logic [255:0] differ_alternate;
    differ = (observed ^ entry.expect_data) & entry.compared;
    if (entry.ambiguous == '0) begin
      if (differ != '0) begin
        fail($sformatf("layer %0d (command %0d) word %0d: %0d bits differ, first at corr_data[%0d]",
                       entry.layer, entry.command_number, entry.word, count_ones(differ), lowest_one(differ)));
      end
    end else begin
      differ_alternate = observed ^ entry.alternate;
      if ((differ & ~entry.ambiguous) != '0 || (differ & differ_alternate) != '0) begin
        fail($sformatf("layer %0d (command %0d) word %0d: bits outside the rewritten rows differ",
                       entry.layer, entry.command_number, entry.word));
      end
      resolve_word(entry, observed);
    end
  endfunction

  // CORE SIDE: COMMANDS, CORRECTIONS, RESET GATING
  typedef struct packed {
    logic [31:0] data;
    int gap;
    longint not_before;
  } command_t;

  command_t command_queue [$];
  bit presenting = 1'b0;
  bit reset_while_presented = 1'b0;
  longint core_cycle = 0;
  longint last_accept_edge = -1000;
  longint present_edge = 0;
  int command_edges = 0;
  int accepted_commands = 0;
  bit junk_when_idle = 1'b1;

  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_PLANNED} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_low_percent = 30;

  typedef struct packed {
    longint trigger;
    int length;
  } stall_t;

  stall_t stall_plans [$];
  int stall_left = 0;

  bit hold_pending = 1'b0;
  logic [255:0] hold_data;
  bit spurious_reported = 1'b0;

  always @(posedge clk_core) begin : core_side
    core_cycle++;

    // A broken design need not run to its watchdog.
    if (failures >= 200) finish_run();

    if (!rst_core_n) begin
      if (cmd_ready) fail("cmd_ready high at an edge with rst_core_n low");
      if (corr_valid) fail("corr_valid high at an edge with rst_core_n low");
      command_edges = 0;
      hold_pending = 1'b0;
      if (presenting) reset_while_presented = 1'b1;
    end else begin
      // hold while stalled
      if (hold_pending) begin
        if (!corr_valid) begin
          fail("corr_valid fell before its word was taken");
        end else if (corr_data != hold_data) begin
          fail("corr_data changed while corr_ready was low");
        end
      end
      hold_pending = 1'b0;

      // corrections
      if (corr_valid) begin
        if (expected_words.size() == 0) begin
          if (!spurious_reported) fail("corr_valid high with no word expected");
          spurious_reported = 1'b1;
        end else begin
          if (expected_words[0].word == 0 && layer_present_edge[expected_words[0].command_number] < 0) begin
            layer_present_edge[expected_words[0].command_number] = core_cycle - 1;
          end
          if (corr_ready) begin
            word_t head;
            head = expected_words.pop_front();
            check_word(head, corr_data);
            words_transferred++;
            words_checked++;
          end else begin
            hold_pending = 1'b1;
            hold_data = corr_data;
          end
        end
      end else begin
        spurious_reported = 1'b0;
      end

      // commands
      if (cmd_valid) command_edges++;
      if (cmd_valid && cmd_ready) begin
        bit prompt;
        if (!presenting) begin
          fail("bench error: transfer with no command presented");
        end else begin
          if (command_edges < 2) begin
            fail($sformatf("command %h accepted at the first edge it was presented", cmd_data));
          end
          prompt = command_accepted(cmd_data, core_cycle);
          if (prompt && !reset_while_presented && core_cycle - present_edge > PROMPT_LIMIT) begin
            fail($sformatf("command %h taken %0d edges after it was presented, not at once",
                           cmd_data, core_cycle - present_edge));
          end
          void'(command_queue.pop_front());
          presenting = 1'b0;
          reset_while_presented = 1'b0;
          last_accept_edge = core_cycle;
          accepted_commands++;
          command_edges = 0;
        end
      end
    end

    // command drive
    if (!presenting && command_queue.size() > 0
        && core_cycle >= last_accept_edge + command_queue[0].gap
        && core_cycle >= command_queue[0].not_before) begin
      cmd_valid <= 1'b1;
      cmd_data <= command_queue[0].data;
      presenting = 1'b1;
      present_edge = core_cycle;
    end else if (!presenting) begin
      cmd_valid <= 1'b0;
      cmd_data <= junk_when_idle ? random32() : 32'd0;
    end

    // corr_ready drive
    case (ready_mode)
      READY_HIGH: corr_ready <= 1'b1;
      READY_LOW: corr_ready <= 1'b0;
      READY_RANDOM: corr_ready <= (random_below(100) >= ready_low_percent);
      READY_PLANNED: begin
        if (stall_left > 0) begin
          stall_left--;
          if (stall_left == 0) corr_ready <= 1'b1;
        end else if (stall_plans.size() > 0 && words_transferred >= stall_plans[0].trigger) begin
          corr_ready <= 1'b0;
          stall_left = stall_plans[0].length;
          void'(stall_plans.pop_front());
        end else begin
          corr_ready <= 1'b1;
        end
      end
      default: corr_ready <= 1'b1;
    endcase
  end

  // RD SIDE: SNAPSHOT READS AND RELEASE
  typedef struct packed {
    int shot;
    longint due;
    logic [63:0] x;
    logic [63:0] z;
    int publication;
  } read_t;

  typedef enum {READER_OFF, READER_NORMAL, READER_POLL} reader_mode_t;
  reader_mode_t reader_mode = READER_OFF;
  bit reader_release = 1'b1;
  bit reader_poll_after_release = 1'b0;
  int reader_max_gap = 1;
  int reader_shots = SHOTS;

  read_t pending_reads [$];
  longint rd_cycle = 0;
  bit avail_seen = 1'b0;
  bit expect_avail_low = 1'b0;
  int publications = 0;
  int publication_done = 0;
  bit shot_verified [64];
  int read_order [64];
  int read_index = 0;
  int read_gap = 0;
  int poll_index = 0;
  int snapshots_read = 0;
  int snapshot_reads_checked = 0;
  int releases = 0;
  bit rd_force_read = 1'b0;
  logic [5:0] rd_force_address = 6'd0;
  bit rd_force_release = 1'b0;
  bit rd_drive_during_reset = 1'b0;
  bit release_sent = 1'b0;
  int core_fall_edges = -1;  // clk_rd edges since rst_core_n fell, while a probe runs

  function automatic void reader_restart();
    read_index = 0;
    read_gap = 0;
    release_sent = 1'b0;
    for (int s = 0; s < SHOTS; s++) begin
      read_order[s] = s;
      shot_verified[s] = 1'b0;
    end
    for (int s = SHOTS - 1; s > 0; s--) begin
      int other;
      int keep;
      other = random_below(s + 1);
      keep = read_order[s];
      read_order[s] = read_order[other];
      read_order[other] = keep;
    end
  endfunction

  function automatic void avail_rose();
    if (!snap_latest_valid) begin
      fail("snap_avail rose with no finished batch");
    end else if (release_pending_new) begin
      fail("snap_avail rose again after a release with no new snapshot");
    end else if (snap_discarded) begin
      fail("snap_avail rose for a snapshot that a core reset discarded");
    end
    for (int s = 0; s < 64; s++) begin
      snap_reference_x[s] = snap_latest_x[s];
      snap_reference_z[s] = snap_latest_z[s];
    end
    publications++;
    reader_restart();
  endfunction

  always @(posedge clk_rd) begin : rd_side
    rd_cycle++;

    if (!rst_rd_n) begin
      if (snap_avail) fail("snap_avail high at an edge with rst_rd_n low");
      if (snap_rd_valid) fail("snap_rd_valid high at an edge with rst_rd_n low");
      pending_reads.delete();
      avail_seen = 1'b0;
      expect_avail_low = 1'b0;
      release_pending_new = 1'b0;
      reader_restart();
      snap_rd_en <= rd_drive_during_reset;
      snap_addr <= 6'(random_below(SHOTS));
      snap_release <= rd_drive_during_reset;
    end else begin
      // core reset
      if (core_fall_edges >= 0) core_fall_edges++;
      if (!rst_core_n && snap_avail) fail("snap_avail high at an edge with rst_core_n low");
      if (core_fall_edges > 0 && snap_avail && snap_rd_en) begin
        fail($sformatf("a read at edge %0d after rst_core_n fell was taken", core_fall_edges));
      end
      if (core_fall_edges > 0 && snap_avail && snap_release) begin
        fail($sformatf("a release at edge %0d after rst_core_n fell was taken", core_fall_edges));
      end

      // avail after a release
      if (expect_avail_low && snap_avail) begin
        fail("snap_avail still high after the edge that took snap_release");
      end
      expect_avail_low = 1'b0;

      if (snap_avail && !avail_seen) avail_rose();
      avail_seen = snap_avail;

      // returned data
      if (pending_reads.size() > 0 && pending_reads[0].due == rd_cycle) begin
        read_t entry;
        entry = pending_reads.pop_front();
        if (!snap_rd_valid) begin
          fail($sformatf("no snap_rd_valid for the read of shot %0d", entry.shot));
        end else if (((snap_x ^ entry.x) & checked_x) != '0 || ((snap_z ^ entry.z) & checked_z) != '0) begin
          fail($sformatf("snapshot shot %0d: x %h z %h, expected x %h z %h",
                         entry.shot, snap_x, snap_z, entry.x, entry.z));
        end else begin
          snapshot_reads_checked++;
          if (entry.publication == publications) shot_verified[entry.shot] = 1'b1;
        end
      end else if (snap_rd_valid) begin
        if (core_fall_edges > 0) begin
          fail($sformatf("snap_rd_valid high at edge %0d after rst_core_n fell with no read outstanding",
                         core_fall_edges));
        end else begin
          fail("snap_rd_valid high with no read outstanding");
        end
      end

      // reads and release taken at this edge
      if (snap_rd_en && snap_avail) begin
        read_t entry;
        entry.shot = int'(snap_addr);
        entry.due = rd_cycle + 3;
        entry.x = snap_reference_x[snap_addr];
        entry.z = snap_reference_z[snap_addr];
        entry.publication = publications;
        pending_reads.push_back(entry);
      end
      if (snap_release && snap_avail) begin
        releases++;
        release_pending_new = 1'b1;
        expect_avail_low = 1'b1;
        avail_seen = 1'b0;
        if (reader_poll_after_release) reader_mode = READER_POLL;
      end

      // next drive
      snap_rd_en <= 1'b0;
      snap_release <= 1'b0;
      snap_addr <= 6'(random_below(SHOTS));
      if (rd_force_read) begin
        snap_rd_en <= 1'b1;
        snap_addr <= rd_force_address;
        rd_force_read = 1'b0;
      end
      if (rd_force_release) begin
        snap_release <= 1'b1;
        rd_force_release = 1'b0;
      end
      case (reader_mode)
        READER_NORMAL: begin
          if (snap_avail && !expect_avail_low && publication_done != publications) begin
            if (read_index < reader_shots) begin
              if (read_gap > 0) begin
                read_gap--;
              end else begin
                snap_rd_en <= 1'b1;
                snap_addr <= 6'(read_order[read_index]);
                read_index++;
                read_gap = random_below(reader_max_gap + 1);
              end
            end else if (pending_reads.size() == 0 && !release_sent) begin
              bit complete;
              complete = 1'b1;
              for (int i = 0; i < reader_shots; i++) begin
                if (!shot_verified[read_order[i]]) complete = 1'b0;
              end
              if (complete) begin
                publication_done = publications;
                snapshots_read++;
                if (reader_release) begin
                  snap_release <= 1'b1;
                  release_sent = 1'b1;
                end
              end else begin
                reader_restart();
              end
            end
          end
        end
        READER_POLL: begin
          snap_rd_en <= 1'b1;
          snap_addr <= 6'(poll_index);
          poll_index = (poll_index + 1) % SHOTS;
        end
        default: begin
        end
      endcase
    end
  end

  // REG SIDE: PROTOCOL AND RESET GATING
  longint reg_cycle = 0;
  bit reg_armed = 1'b0;
  bit ack_before = 1'b0;
  logic [31:0] rdata_before = 32'd0;

  always @(posedge clk_reg) begin : reg_side
    reg_cycle++;
    if (!rst_reg_n) begin
      if (reg_ack) fail("reg_ack high at an edge with rst_reg_n low");
      reg_armed = 1'b0;
    end else begin
      if (reg_armed) begin
        if (reg_ack && !ack_before && !reg_req) fail("reg_ack rose with no request");
        if (!reg_ack && ack_before && reg_req) fail("reg_ack fell while the request was held");
        if (reg_ack && ack_before && !reg_we && reg_rdata != rdata_before) fail("reg_rdata changed while reg_ack was high");
      end
      reg_armed = 1'b1;
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // REGISTER HOST
  real request_time = 0.0;
  real ack_time = 0.0;
  bit request_raised = 1'b0;

  // The host is reset with its port: it drops reg_req at the first edge
  // that sees rst_reg_n low and reports the access as not completed.
  // Host pins change a fifth of a period after the edge, because Verilator
  // lets a non-blocking drive from a resumed task reach the DUT at that edge.
  localparam real HOST_SKEW = REG_PERIOD * 0.2;

  task automatic reg_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = 32'd0;

    @(posedge clk_reg);
    waited = 0;
    while (reg_ack || !rst_reg_n) begin
      @(posedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack or rst_reg_n stuck before a request");
        return;
      end
    end

    #(HOST_SKEW);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    request_time = $realtime;
    request_raised = 1'b1;

    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        #(HOST_SKEW);
        reg_req = 1'b0;
        request_raised = 1'b0;
        return;
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "a write" : "a read", address));
        #(HOST_SKEW);
        reg_req = 1'b0;
        request_raised = 1'b0;
        return;
      end
    end while (!reg_ack);

    read_data = reg_rdata;
    ack_time = $realtime;
    completed = 1'b1;
    #(HOST_SKEW);
    reg_req = 1'b0;
    request_raised = 1'b0;

    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) break;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after the request for %h fell", address));
        break;
      end
    end while (reg_ack);
    #(HOST_SKEW);
    reg_we = random32() % 2 == 0;
    reg_addr = 14'(random32());
    reg_wdata = random32();
  endtask

  function automatic void commit_row(int layer, int row, logic [127:0] data);
    tableau_model[layer][row] = data;
    tableau_known[layer][row] = 1'b1;
  endfunction

  // Model of a completed write, applied at its acknowledge.
  function automatic void apply_write(logic [13:0] address, logic [31:0] data);
    int layer;
    int row;
    int word;
    if (address < 14'h2000) begin
      layer = int'(address[12:9]);
      row = int'(address[8:2]);
      word = int'(address[1:0]);
      if (word < 3) begin
        if (stage_layer != layer || stage_row != row) begin
          stage_layer = layer;
          stage_row = row;
          stage_valid = 3'b000;
        end
        stage_word[word] = data;
        stage_valid[word] = 1'b1;
      end else begin
        if (stage_layer == layer && stage_row == row && stage_valid == 3'b111) begin
          commit_row(layer, row, {data, stage_word[2], stage_word[1], stage_word[0]});
        end else begin
          error_model = error_model | ROW_INCOMPLETE;
        end
        stage_valid = 3'b000;
      end
    end else if (address == SEED_ADDRESS) begin
      seed_model = data;
    end else if (address == ERROR_ADDRESS) begin
      error_model = error_model & ~data[2:0];
    end
  endfunction

  task automatic reg_write(logic [13:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1'b1, address, data, unused, completed);
    if (completed) apply_write(address, data);
  endtask

  task automatic reg_read(logic [13:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, 32'd0, data, completed);
  endtask

  task automatic reg_check(logic [13:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    bit completed;
    reg_access(1'b0, address, 32'd0, data, completed);
    if (completed && ((data ^ expected) & mask) != 32'd0) begin
      fail($sformatf("%s: read %h, expected %h (mask %h)", what, data, expected, mask));
    end
  endtask

  function automatic logic [13:0] tableau_address(int layer, int row, int word);
    return {1'b0, 4'(layer), 7'(row), 2'(word)};
  endfunction

  task automatic write_row(int layer, int row, logic [127:0] data);
    for (int word = 0; word < 4; word++) begin
      reg_write(tableau_address(layer, row, word), data[32 * word +: 32]);
    end
  endtask

  // Word 3 is recorded before its request rises, so that a layer accepted
  // while it is open sees the row as either old or new.
  task automatic write_row_tracked(int layer, int row, logic [127:0] data);
    logic [31:0] unused;
    bit completed;
    int index;
    row_write_t record;
    for (int word = 0; word < 3; word++) begin
      reg_write(tableau_address(layer, row, word), data[32 * word +: 32]);
    end
    record.layer = layer;
    record.row = row;
    record.old_data = tableau_model[layer][row];
    record.new_data = data;
    record.request_time = picoseconds($realtime + 2.0 * REG_PERIOD);
    record.ack_time = -1;
    tracked_writes.push_back(record);
    index = tracked_writes.size() - 1;
    reg_access(1'b1, tableau_address(layer, row, 3), data[127:96], unused, completed);
    tracked_writes[index].request_time = picoseconds(request_time);
    if (completed) begin
      tracked_writes[index].ack_time = picoseconds(ack_time);
      apply_write(tableau_address(layer, row, 3), data[127:96]);
    end
  endtask

  task automatic check_row(int layer, int row, string what);
    logic [31:0] data;
    for (int word = 0; word < 4; word++) begin
      reg_read(tableau_address(layer, row, word), data);
      if (data != tableau_model[layer][row][32 * word +: 32]) begin
        fail($sformatf("%s: layer %0d row %0d word %0d read %h, expected %h", what, layer, row, word,
                       data, tableau_model[layer][row][32 * word +: 32]));
      end
    end
  endtask

  task automatic load_layer(int layer);
    for (int row = 0; row < ROWS; row++) begin
      if (checked_bits[row]) write_row(layer, row, random_row());
    end
  endtask

  // WAITS
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic rd_cycles(int count);
    repeat (count) @(posedge clk_rd);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge clk_reg);
  endtask

  task automatic push_command(logic [31:0] data, int gap = 0, longint not_before = 0);
    command_t entry;
    entry.data = data;
    entry.gap = gap;
    entry.not_before = not_before;
    command_queue.push_back(entry);
  endtask

  // A presented command stays until it is taken, even across a reset.
  function automatic void drop_waiting_commands();
    while (command_queue.size() > (presenting ? 1 : 0)) begin
      void'(command_queue.pop_back());
    end
  endfunction

  function automatic logic [31:0] layer_command(int layer);
    return {LAYER, 24'(random32()), 4'(layer)};
  endfunction

  function automatic logic [31:0] plain_command(logic [3:0] opcode);
    return {opcode, 28'(random32())};
  endfunction

  task automatic wait_commands(int limit, string what);
    int waited = 0;
    while (command_queue.size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: command %h not taken within %0d cycles", what, command_queue[0].data, limit));
        command_queue.delete();
        presenting = 1'b0;
        return;
      end
    end
  endtask

  task automatic wait_words(int limit, string what);
    int waited = 0;
    while (expected_words.size() > 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d correction words missing after %0d cycles", what, expected_words.size(), limit));
        expected_words.delete();
        return;
      end
    end
  endtask

  task automatic wait_snapshots(int count, int limit, string what);
    int waited = 0;
    while (snapshots_read < count) begin
      @(posedge clk_rd);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: snapshot %0d not read within %0d rd cycles", what, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_avail(bit level, int limit, string what);
    int waited = 0;
    while (snap_avail !== level) begin
      @(posedge clk_rd);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: snap_avail not %0d within %0d rd cycles", what, level, limit));
        return;
      end
    end
  endtask

  task automatic run_batch(int layers [$], string what);
    push_command(plain_command(BATCH_START));
    foreach (layers[i]) push_command(layer_command(layers[i]));
    push_command(plain_command(BATCH_END));
    wait_commands(200 + 400 * layers.size(), what);
  endtask

  task automatic check_counts(string what);
    reg_check(ERROR_ADDRESS, {29'd0, error_model}, 32'hFFFF_FFFF, {what, ": ERROR"});
    reg_check(LAYER_COUNT_ADDRESS, layer_count_model, 32'hFFFF_FFFF, {what, ": LAYER_COUNT"});
    reg_check(BATCH_COUNT_ADDRESS, batch_count_model, 32'hFFFF_FFFF, {what, ": BATCH_COUNT"});
  endtask

  task automatic clear_errors();
    reg_write(ERROR_ADDRESS, 32'h7);
  endtask

  function automatic void pick_layers(int count, output int chosen [$]);
    chosen.delete();
    while (chosen.size() < count) begin
      int layer;
      bit fresh = 1'b1;
      layer = random_below(LAYERS);
      foreach (chosen[i]) if (chosen[i] == layer) fresh = 1'b0;
      if (fresh) chosen.push_back(layer);
    end
  endfunction

  // RESETS
  // A pin is held low for exactly the given number of rising edges of its
  // clock and changes away from any edge of that clock.
  task automatic pulse_core_reset(int cycles);
    @(posedge clk_core);
    #(core_period * (0.15 + 0.01 * random_below(30)));
    rst_core_n = 1'b0;
    core_reset_models();
    repeat (cycles) @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_rd_reset(int cycles);
    @(posedge clk_rd);
    #(RD_PERIOD * (0.15 + 0.01 * random_below(30)));
    rst_rd_n = 1'b0;
    repeat (cycles) @(posedge clk_rd);
    #(RD_PERIOD * 0.4);
    rst_rd_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(int cycles);
    @(posedge clk_reg);
    #(REG_PERIOD * (0.15 + 0.01 * random_below(30)));
    rst_reg_n = 1'b0;
    register_reset_models();
    repeat (cycles) @(posedge clk_reg);
    #(REG_PERIOD * 0.4);
    rst_reg_n = 1'b1;
  endtask

  // All three pins fall together, each rises after its own minimum.
  task automatic pulse_all_resets();
    rst_core_n = 1'b0;
    rst_rd_n = 1'b0;
    rst_reg_n = 1'b0;
    core_reset_models();
    register_reset_models();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(core_period * 0.4);
        rst_core_n = 1'b1;
      end
      begin
        repeat (RD_RESET_CYCLES) @(posedge clk_rd);
        #(RD_PERIOD * 0.4);
        rst_rd_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #(REG_PERIOD * 0.4);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  task automatic power_on_reset();
    pulse_all_resets();
    reg_cycles(2);
  endtask

  // FIGURES
  task automatic report_figures(int first, int last);
    longint span;
    longint worst = 0;
    int worst_sequence = first;
    span = layer_present_edge[last] - layer_present_edge[first];
    for (int i = first; i <= last; i++) begin
      if (layer_present_edge[i] < 0) begin
        fail($sformatf("layer command %0d never presented word 0", i));
      end else if (layer_present_edge[i] - layer_accept_edge[i] > worst) begin
        worst = layer_present_edge[i] - layer_accept_edge[i];
        worst_sequence = i;
      end
    end
    if (span % (last - first) == 0) begin
      $display("FIGURE layer_cycles %0d", span / (last - first));
    end else begin
      $display("FIGURE layer_cycles %0.3f", real'(span) / real'(last - first));
    end
    $display("FIGURE first_word_latency %0d", worst);
    if (span != longint'(LAYER_PERIOD) * (last - first)) begin
      fail($sformatf("layers took %0d cycles for %0d periods, not %0d each", span, last - first, LAYER_PERIOD));
    end
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("word 0 of layer command %0d came %0d edges after acceptance, limit %0d",
                     worst_sequence, worst, LATENCY_LIMIT));
    end
  endtask

  // TEST: SUSTAINED WORKLOAD
  // The tableau comes from a model case, whose batch is checked first. Whole
  // layers are loaded, because this run gives the activity for power.
  task automatic test_workload();
    int layers [$];
    int first;
    int count;
    real start_time;

    junk_when_idle = 1'b0;
    reg_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID");
    run_model_case(layers);
    if (layers.size() == 0) return;

    reg_write(SEED_ADDRESS, random32());
    count = 300;
    first = layer_sequence;
    start_time = $realtime;
    push_command(plain_command(BATCH_START));
    for (int i = 0; i < count; i++) push_command(layer_command(layers[random_below(layers.size())]));
    push_command(plain_command(BATCH_END));
    wait_commands(count * 40 + 200, "workload");
    wait_words(200, "workload");
    $display("FIGURE sustained_start_ns %0.1f", start_time);
    $display("FIGURE sustained_end_ns %0.1f", $realtime);
    wait_snapshots(2, 400, "workload");
    report_figures(first, first + count - 1);
    core_cycles(10);
    check_counts("workload");
  endtask

  // TEST: BACK-PRESSURE
  task automatic test_stalls();
    int chosen [$];
    int layers [$];
    longint base;
    int batches = 0;

    choose_checked_rows();
    pick_layers(1, chosen);
    chosen.push_back(chosen[0]);
    load_layer(chosen[0]);
    reader_mode = READER_NORMAL;

    // back-to-back layers straight after a batch start
    for (int batch = 0; batch < 3; batch++) begin
      reg_write(SEED_ADDRESS, random32());
      layers.delete();
      for (int i = 0; i < 3; i++) layers.push_back(chosen[random_below(2)]);
      run_batch(layers, "back-to-back");
      batches++;
    end
    wait_words(200, "back-to-back");

    // Two stalls a layer, starting after k and k + W/2 of its words, so that
    // every start and every length from 1 to 10 cycles is met once.
    ready_mode = READY_PLANNED;
    for (int length = 1; length <= 10; length++) begin
      wait_words(400, "stalls");
      base = words_transferred;
      for (int j = 0; j < WORDS / 2; j++) begin
        stall_t plan;
        plan.trigger = base + longint'(j) * WORDS + j;
        plan.length = length;
        stall_plans.push_back(plan);
        plan.trigger = base + longint'(j) * WORDS + j + WORDS / 2;
        stall_plans.push_back(plan);
      end
      reg_write(SEED_ADDRESS, random32());
      layers.delete();
      for (int i = 0; i < WORDS / 2; i++) layers.push_back(chosen[random_below(2)]);
      run_batch(layers, "stalls");
      batches++;
    end
    wait_words(400, "stalls");
    if (stall_plans.size() > 0) fail("bench error: stall plans left over");
    stall_plans.delete();

    // random back-pressure
    ready_mode = READY_RANDOM;
    for (int batch = 0; batch < 2; batch++) begin
      ready_low_percent = 25 + 40 * batch;
      layers.delete();
      for (int j = 0; j < 6; j++) layers.push_back(chosen[random_below(2)]);
      run_batch(layers, "random stalls");
      batches++;
    end
    wait_words(2000, "random stalls");

    // long stall in the middle of a layer
    ready_mode = READY_HIGH;
    push_command(plain_command(BATCH_START));
    push_command(layer_command(chosen[0]));
    wait_commands(200, "long stall");
    wait (expected_words.size() < WORDS - 3);
    ready_mode = READY_LOW;
    core_cycles(40);
    reg_check(STATUS_ADDRESS, 32'h3, 32'h0000_0003, "STATUS during a stalled layer");
    ready_mode = READY_HIGH;
    push_command(layer_command(chosen[1]));
    push_command(plain_command(BATCH_END));
    wait_commands(400, "long stall");
    wait_words(200, "long stall");
    batches++;
    wait_snapshots(batches, 2000, "stalls");
    core_cycles(10);
    check_counts("stalls");
  endtask

  // TEST: REGISTER PORT
  task automatic test_registers();
    int chosen [$];
    int layer_a;
    int layer_b;
    int row;
    int other_row;
    logic [127:0] data;
    logic [13:0] unused_addresses [4];
    bit host_done;
    int runs;

    choose_checked_rows();

    // identity and reset values
    reg_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_check(SEED_ADDRESS, 32'd0, 32'hFFFF_FFFF, "SEED after reset");
    reg_check(STATUS_ADDRESS, 32'd0, 32'h0000_000F, "STATUS after reset");
    check_counts("after reset");

    // seed
    reg_write(SEED_ADDRESS, 32'hFFFF_FFFF);
    reg_check(SEED_ADDRESS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SEED");
    reg_write(SEED_ADDRESS, 32'hA5C3_0F96);
    reg_check(SEED_ADDRESS, 32'hA5C3_0F96, 32'hFFFF_FFFF, "SEED");

    // unused addresses and read-only registers
    unused_addresses[0] = 14'h2006;
    unused_addresses[1] = 14'h2007;
    unused_addresses[2] = 14'h3FFF;
    unused_addresses[3] = 14'h2008 + 14'(random_below(14'h1FF7));
    foreach (unused_addresses[i]) begin
      reg_write(unused_addresses[i], random32());
      reg_check(unused_addresses[i], 32'd0, 32'hFFFF_FFFF, $sformatf("unused address %h", unused_addresses[i]));
    end
    reg_write(ID_ADDRESS, random32());
    reg_write(STATUS_ADDRESS, random32());
    reg_write(LAYER_COUNT_ADDRESS, random32());
    reg_write(BATCH_COUNT_ADDRESS, random32());
    reg_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_check(SEED_ADDRESS, 32'hA5C3_0F96, 32'hFFFF_FFFF, "SEED after writes elsewhere");
    reg_check(STATUS_ADDRESS, 32'd0, 32'h0000_000F, "STATUS after a write");
    check_counts("after writes to read-only registers");

    // load, read back and use
    pick_layers(2, chosen);
    layer_a = chosen[0];
    layer_b = chosen[1];
    load_layer(layer_a);
    for (int i = 0; i < 3; i++) check_row(layer_a, random_checked_row(), "read-back");
    reader_mode = READER_NORMAL;
    run_batch('{layer_a, layer_a}, "first load");
    wait_words(200, "first load");

    // reload rows with new data
    for (int i = 0; i < 8; i++) begin
      row = random_checked_row();
      write_row(layer_a, row, random_row());
      if (i < 2) check_row(layer_a, row, "reload read-back");
    end
    run_batch('{layer_a, layer_a}, "reload");
    wait_words(200, "reload");
    wait_snapshots(2, 1000, "reload");

    // staging rules
    row = random_checked_row();
    reg_write(tableau_address(layer_a, row, 3), random32());
    check_row(layer_a, row, "word 3 alone");
    reg_check(ERROR_ADDRESS, {29'd0, ROW_INCOMPLETE}, 32'hFFFF_FFFF, "ERROR after word 3 alone");
    reg_write(ERROR_ADDRESS, {29'd0, ROW_INCOMPLETE});
    reg_check(ERROR_ADDRESS, 32'd0, 32'hFFFF_FFFF, "ERROR after clearing");

    row = random_checked_row();
    reg_write(tableau_address(layer_a, row, 0), random32());
    reg_write(tableau_address(layer_a, row, 1), random32());
    reg_write(tableau_address(layer_a, row, 3), random32());
    check_row(layer_a, row, "word 2 missing");
    reg_check(ERROR_ADDRESS, {29'd0, ROW_INCOMPLETE}, 32'hFFFF_FFFF, "ERROR after word 2 missing");
    clear_errors();

    row = random_checked_row();
    do begin
      other_row = random_checked_row();
    end while (other_row == row);
    reg_write(tableau_address(layer_a, row, 0), random32());
    reg_write(tableau_address(layer_a, row, 1), random32());
    reg_write(tableau_address(layer_a, row, 2), random32());
    check_row(layer_a, row, "staged words are not visible");
    data = random_row();
    reg_write(tableau_address(layer_a, other_row, 1), data[63:32]);
    reg_write(tableau_address(layer_a, other_row, 2), data[95:64]);
    reg_write(tableau_address(layer_a, other_row, 0), data[31:0]);
    reg_write(tableau_address(layer_a, other_row, 3), data[127:96]);
    if (tableau_model[layer_a][other_row] != data) fail("bench error: staging model");
    check_row(layer_a, other_row, "row staged out of order");
    reg_write(tableau_address(layer_a, row, 3), random32());
    check_row(layer_a, row, "staging replaced by another row");
    reg_check(ERROR_ADDRESS, {29'd0, ROW_INCOMPLETE}, 32'hFFFF_FFFF, "ERROR after replaced staging");
    clear_errors();

    row = random_checked_row();
    data = random_row();
    reg_write(tableau_address(layer_a, row, 0), random32());
    reg_write(tableau_address(layer_a, row, 0), data[31:0]);
    reg_write(tableau_address(layer_a, row, 1), data[63:32]);
    reg_write(tableau_address(layer_a, row, 2), data[95:64]);
    reg_write(tableau_address(layer_a, row, 3), data[127:96]);
    check_row(layer_a, row, "word 0 written twice");
    reg_write(tableau_address(layer_a, row, 3), random32());
    check_row(layer_a, row, "word 3 again after a commit");

    // error bits clear one by one
    push_command(plain_command(4'hF));
    push_command(layer_command(layer_a));
    wait_commands(100, "error bits");
    core_cycles(8);
    reg_check(ERROR_ADDRESS, 32'h7, 32'hFFFF_FFFF, "ERROR with all three bits");
    reg_write(ERROR_ADDRESS, 32'h2);
    reg_check(ERROR_ADDRESS, 32'h5, 32'hFFFF_FFFF, "ERROR after clearing ORDER");
    reg_write(ERROR_ADDRESS, 32'hFFFF_FFF8);
    reg_check(ERROR_ADDRESS, 32'h5, 32'hFFFF_FFFF, "ERROR after writing zeros to its bits");
    reg_write(ERROR_ADDRESS, 32'h5);
    reg_check(ERROR_ADDRESS, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing the rest");

    // status in each state
    reader_mode = READER_OFF;
    push_command(plain_command(BATCH_START));
    wait_commands(100, "status");
    core_cycles(40);
    reg_check(STATUS_ADDRESS, 32'h1, 32'h0000_000F, "STATUS with a batch open");
    push_command(layer_command(layer_a));
    wait_commands(100, "status");
    wait (expected_words.size() < WORDS - 2);
    ready_mode = READY_LOW;
    core_cycles(40);
    reg_check(STATUS_ADDRESS, 32'h3, 32'h0000_0003, "STATUS during a stalled layer");
    ready_mode = READY_HIGH;
    wait_words(200, "status");
    push_command(plain_command(BATCH_END));
    wait_commands(200, "status");
    reg_check(STATUS_ADDRESS, 32'h4, 32'h0000_0004, "STATUS during the snapshot copy");
    wait_avail(1'b1, 400, "status");
    reg_check(STATUS_ADDRESS, 32'h8, 32'h0000_000F, "STATUS with a snapshot waiting");
    reader_mode = READER_NORMAL;
    wait_snapshots(3, 400, "status");
    reg_cycles(4);
    reg_check(STATUS_ADDRESS, 32'h0, 32'h0000_000F, "STATUS after the release");

    // writes that meet a running layer
    load_layer(layer_b);
    host_done = 1'b0;
    runs = 0;
    push_command(plain_command(BATCH_START));
    fork
      begin
        int rows [$];
        while (rows.size() < 12) begin
          int candidate;
          bit fresh = 1'b1;
          candidate = random_checked_row();
          foreach (rows[i]) if (rows[i] == candidate) fresh = 1'b0;
          if (fresh) rows.push_back(candidate);
        end
        foreach (rows[i]) begin
          write_row_tracked(layer_a, rows[i], random_row());
          reg_cycles(random_below(4));
        end
        host_done = 1'b1;
      end
      begin
        while (!host_done || runs < 4) begin
          push_command(layer_command(random_below(4) == 0 ? layer_b : layer_a));
          wait_commands(200, "running-layer writes");
          wait_words(200, "running-layer writes");
          runs++;
        end
        push_command(layer_command(layer_b));
        wait_commands(200, "running-layer writes");
        wait_words(200, "running-layer writes");
        push_command(plain_command(BATCH_END));
        wait_commands(200, "running-layer writes");
      end
    join
    wait_snapshots(4, 400, "running-layer writes");
    note($sformatf("running-layer writes: %0d layer runs, %0d rewritten rows used old and %0d new inside a run",
                   runs, rows_seen_old, rows_seen_new));
    tracked_writes.delete();
    check_row(layer_a, random_checked_row(), "after running-layer writes");
    run_batch('{layer_a, layer_b}, "after running-layer writes");
    wait_words(200, "after running-layer writes");
    wait_snapshots(5, 400, "after running-layer writes");
    core_cycles(10);
    check_counts("registers");
  endtask

  // SEED SWEEP
  // Short batches of one layer, whose words are the first twirl block of
  // every shot. Seed k makes LFSR field f zero in shot (k + f*SHOTS/4) mod
  // SHOTS, so that every shot takes the zero fix of every field once, and the
  // other shots see both values of each field's low bit.
  task automatic seed_sweep(int layer);
    logic [31:0] field_mask [4];
    int field_low [4];
    logic [31:0] seeds [$];
    logic [31:0] seed;
    logic [31:0] mixed;
    bit zero_seen;
    bit [1:0] low_seen;
    int target;

    field_mask = '{32'h0000_001F, 32'h0000_0FE0, 32'h001F_F000, 32'hFFE0_0000};
    field_low = '{0, 5, 12, 21};
    for (int k = 0; k < SHOTS; k++) begin
      seed = 32'd0;
      for (int f = 0; f < 4; f++) begin
        seed = seed | (shot_mix((k + f * SHOTS / 4) % SHOTS) & field_mask[f]);
      end
      seeds.push_back(seed);
    end

    // whole state zero in one shot, then both constant seeds
    seeds.push_back(shot_mix(random_below(SHOTS)));
    seeds.push_back(32'hFFFF_FFFF);
    seeds.push_back(32'd0);

    for (int s = 0; s < SHOTS; s++) begin
      for (int f = 0; f < 4; f++) begin
        zero_seen = 1'b0;
        low_seen = 2'b00;
        foreach (seeds[k]) begin
          mixed = seeds[k] ^ shot_mix(s);
          if ((mixed & field_mask[f]) == 32'd0) zero_seen = 1'b1;
          low_seen[mixed[field_low[f]]] = 1'b1;
        end
        if (!zero_seen || low_seen != 2'b11) begin
          fail($sformatf("bench error: the seed sweep misses field %0d of shot %0d", f, s));
        end
      end
    end

    // The next seed is written once the batch before it has started.
    target = snapshots_read + seeds.size();
    reader_shots = SHOTS / 4;
    foreach (seeds[k]) begin
      reg_write(SEED_ADDRESS, seeds[k]);
      push_command(plain_command(BATCH_START));
      push_command(layer_command(layer));
      push_command(plain_command(BATCH_END));
      while (command_queue.size() > 2) @(posedge clk_core);
    end
    wait_commands(600, "seed sweep");
    wait_words(200, "seed sweep");
    wait_snapshots(target, 2000, "seed sweep");
    reader_shots = SHOTS;
    note($sformatf("seed sweep: %0d batches", seeds.size()));
  endtask

  // TEST: SNAPSHOTS
  task automatic test_snapshots();
    int layer;

    choose_checked_rows();
    layer = random_below(LAYERS);
    load_layer(layer);
    reader_mode = READER_NORMAL;
    reader_max_gap = 2;

    // two batches, the second replacing the first
    reg_write(SEED_ADDRESS, random32());
    run_batch('{layer, layer, layer}, "first snapshot");
    wait_snapshots(1, 1000, "first snapshot");
    reg_write(SEED_ADDRESS, random32());
    run_batch('{layer}, "second snapshot");
    wait_snapshots(2, 1000, "second snapshot");

    // a batch with no layer gives a zero snapshot
    run_batch('{}, "empty batch");
    wait_snapshots(3, 1000, "empty batch");
    reader_max_gap = 0;

    // reads and releases while nothing is available are ignored
    reader_mode = READER_OFF;
    for (int i = 0; i < 4; i++) begin
      rd_force_read = 1'b1;
      rd_force_address = 6'(random_below(SHOTS));
      rd_cycles(1);
      rd_force_release = 1'b1;
      rd_cycles(1);
    end
    push_command(plain_command(BATCH_START));
    push_command(layer_command(layer));
    push_command(plain_command(BATCH_END));
    for (int i = 0; i < 30; i++) begin
      rd_force_release = 1'b1;
      rd_cycles(2);
    end
    wait_commands(400, "held snapshot");
    wait_avail(1'b1, 400, "held snapshot");
    push_command(plain_command(BATCH_START));
    push_command(layer_command(layer));
    push_command(plain_command(BATCH_END));
    core_cycles(200);
    if (snap_avail !== 1'b1) fail("snapshot lost before its release");
    if (command_queue.size() != 1) fail("batch end taken while the snapshot was not released");

    // release followed at once by polling reads, at varied phases
    reader_poll_after_release = 1'b1;
    for (int iteration = 0; iteration < 6; iteration++) begin
      reader_mode = READER_NORMAL;
      wait (reader_mode == READER_POLL);
      wait_avail(1'b1, 1000, "poll after release");
      rd_cycles(SHOTS + random_below(9));
      if (iteration < 5) begin
        reg_write(SEED_ADDRESS, random32());
        push_command(plain_command(BATCH_START));
        push_command(layer_command(layer));
        push_command(plain_command(BATCH_END));
      end else begin
        reader_poll_after_release = 1'b0;
      end
    end
    reader_mode = READER_NORMAL;
    wait_snapshots(snapshots_read + 1, 1000, "poll after release");
    wait_commands(400, "snapshots");
    wait_words(200, "snapshots");

    seed_sweep(layer);
    core_cycles(20);
    check_counts("snapshots");
    reg_check(STATUS_ADDRESS, 32'h0, 32'h0000_000F, "STATUS at the end");
  endtask

  // TEST: COMMAND ORDER AND OPCODES
  task automatic test_commands();
    int layer;
    int batches = 0;

    // a layer first after reset must not block the batch start behind it
    push_command(layer_command(0));
    push_command(plain_command(BATCH_END));
    wait_commands(100, "out-of-order commands");
    core_cycles(8);
    reg_check(ERROR_ADDRESS, {29'd0, ORDER}, 32'hFFFF_FFFF, "ERROR after a layer and a batch end with no batch");
    clear_errors();

    choose_checked_rows();
    layer = random_below(LAYERS);
    load_layer(layer);
    if (snap_avail) fail("snapshot published by a batch end with no batch open");
    reader_mode = READER_NORMAL;

    // unknown opcodes outside a batch
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 3) continue;
      push_command(plain_command(4'(opcode)), random_below(3));
    end
    wait_commands(200, "unknown opcodes");
    core_cycles(8);
    reg_check(ERROR_ADDRESS, {29'd0, UNKNOWN_OPCODE}, 32'hFFFF_FFFF, "ERROR after unknown opcodes");
    clear_errors();

    // errors inside a batch leave it intact
    reg_write(SEED_ADDRESS, random32());
    push_command(plain_command(BATCH_START));
    push_command(layer_command(layer));
    push_command(plain_command(4'h0));
    push_command(layer_command(layer));
    push_command(plain_command(BATCH_START));
    push_command(layer_command(layer));
    push_command(plain_command(4'hC), 5);
    push_command(plain_command(BATCH_START), 12);
    push_command(plain_command(BATCH_END));
    wait_commands(600, "errors inside a batch");
    wait_words(200, "errors inside a batch");
    batches++;
    core_cycles(8);
    reg_check(ERROR_ADDRESS, {29'd0, UNKNOWN_OPCODE | ORDER}, 32'hFFFF_FFFF, "ERROR after errors inside a batch");
    clear_errors();

    // A layer in every cycle of the snapshot copy. Most batches are
    // empty, because a layer wrongly taken would still spoil their snapshot.
    reader_shots = 8;
    for (int gap = 0; gap <= 76; gap++) begin
      push_command(plain_command(BATCH_START));
      if (gap % 8 == 0) push_command(layer_command(layer));
      push_command(plain_command(BATCH_END));
      push_command(layer_command(layer), gap);
      wait_commands(1500, "layer during the copy");
      batches++;
      if (gap % 4 == 0) begin
        reg_check(ERROR_ADDRESS, {29'd0, ORDER}, 32'hFFFF_FFFF, $sformatf("ERROR after a layer %0d cycles after a batch end", gap));
        clear_errors();
      end
    end

    // a batch start in every eighth cycle of the copy waits for it
    for (int gap = 0; gap <= 72; gap += 8) begin
      push_command(plain_command(BATCH_START), gap);
      push_command(layer_command(layer));
      push_command(plain_command(BATCH_END));
      wait_commands(2000, "batch start during the copy");
      batches++;
    end
    wait_words(200, "commands");
    wait_snapshots(batches, 4000, "commands");
    reader_shots = SHOTS;
    core_cycles(20);
    check_counts("commands");
  endtask

  // TEST: EACH RESET ALONE IN TRAFFIC
  task automatic test_resets();
    int layer;
    int row;
    logic [31:0] value;
    logic [127:0] data;
    logic [127:0] seen;
    logic [127:0] row_before;
    bit completed;

    choose_checked_rows();
    layer = random_below(LAYERS);
    load_layer(layer);
    reader_mode = READER_NORMAL;
    reader_release = 1'b0;

    // core reset in traffic, with tableau reads crossing it
    reg_write(SEED_ADDRESS, random32());
    run_batch('{layer}, "before core reset");
    wait_snapshots(1, 1000, "before core reset");
    ready_mode = READY_RANDOM;
    ready_low_percent = 30;
    reg_write(SEED_ADDRESS, random32());
    push_command(plain_command(BATCH_START));
    for (int i = 0; i < 12; i++) push_command(layer_command(layer));
    push_command(plain_command(BATCH_END));
    fork
      begin
        for (int i = 0; i < 3; i++) check_row(layer, random_checked_row(), "tableau read across a core reset");
      end
      begin
        core_cycles(150 + random_below(100));
        pulse_core_reset(CORE_RESET_CYCLES);
        drop_waiting_commands();
        push_command(plain_command(BATCH_START), 0, core_cycle + 1);
      end
    join
    ready_mode = READY_HIGH;
    rd_cycles(10);
    if (snap_avail) fail("snap_avail still high after a core reset");
    reg_check(SEED_ADDRESS, seed_model, 32'hFFFF_FFFF, "SEED kept through a core reset");
    push_command(layer_command(layer));
    push_command(plain_command(BATCH_END));
    wait_commands(400, "after core reset");
    wait_words(200, "after core reset");
    reader_release = 1'b1;
    wait_snapshots(2, 1000, "after core reset");
    check_counts("after core reset");
    clear_errors();

    // a command held across a core reset is taken after it
    push_command(plain_command(BATCH_START));
    push_command(layer_command(layer));
    push_command(layer_command(layer));
    wait (command_queue.size() == 1 && presenting);
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_commands(100, "layer held across a core reset");
    core_cycles(6);
    reg_check(ERROR_ADDRESS, {29'd0, ORDER}, 32'hFFFF_FFFF, "ERROR after a layer held across a core reset");
    clear_errors();

    // staging and ROW_INCOMPLETE kept through a core reset, ORDER cleared
    push_command(layer_command(layer));
    wait_commands(100, "layer with no batch");
    row = random_checked_row();
    data = random_row();
    reg_write(tableau_address(layer, row, 3), data[127:96]);
    reg_write(tableau_address(layer, row, 0), data[31:0]);
    reg_write(tableau_address(layer, row, 1), data[63:32]);
    reg_write(tableau_address(layer, row, 2), data[95:64]);
    reg_check(ERROR_ADDRESS, {29'd0, ROW_INCOMPLETE | ORDER}, 32'hFFFF_FFFF, "ERROR before a core reset");
    pulse_core_reset(CORE_RESET_CYCLES);
    reg_check(ERROR_ADDRESS, {29'd0, ROW_INCOMPLETE}, 32'hFFFF_FFFF, "ERROR after a core reset");
    reg_write(tableau_address(layer, row, 3), data[127:96]);
    if (tableau_model[layer][row] != data) fail("bench error: staging model across a core reset");
    check_row(layer, row, "row staged across a core reset");
    reg_check(ERROR_ADDRESS, {29'd0, ROW_INCOMPLETE}, 32'hFFFF_FFFF, "ERROR after a row staged across a core reset");
    clear_errors();

    // rd reset while reading, with layers running
    reader_release = 1'b0;
    run_batch('{layer, layer}, "before rd reset");
    wait_avail(1'b1, 1000, "before rd reset");
    rd_cycles(20 + random_below(30));
    push_command(plain_command(BATCH_START));
    for (int i = 0; i < 4; i++) push_command(layer_command(layer));
    rd_drive_during_reset = 1'b1;
    pulse_rd_reset(RD_RESET_CYCLES);
    rd_drive_during_reset = 1'b0;
    rd_force_read = 1'b1;
    rd_force_release = 1'b1;
    reader_release = 1'b1;
    wait_snapshots(3, 1000, "after rd reset");
    push_command(plain_command(BATCH_END));
    wait_commands(600, "after rd reset");
    wait_words(200, "after rd reset");
    wait_snapshots(4, 1000, "after rd reset");

    // reg reset during a seed write, then during a row commit
    push_command(plain_command(BATCH_START));
    for (int i = 0; i < 4; i++) push_command(layer_command(layer));
    push_command(plain_command(BATCH_END));
    value = random32();
    fork
      reg_access(1'b1, SEED_ADDRESS, value, data[31:0], completed);
      begin
        wait (request_raised);
        reg_cycles(1 + random_below(3));
        pulse_reg_reset(REG_RESET_CYCLES);
      end
    join
    reg_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID read first after a reg reset");
    reg_check(SEED_ADDRESS, seed_model, 32'hFFFF_FFFF, "SEED after a reg reset in its write");

    row = random_checked_row();
    row_before = tableau_model[layer][row];
    data = random_row();
    for (int word = 0; word < 3; word++) begin
      reg_write(tableau_address(layer, row, word), data[32 * word +: 32]);
    end
    fork
      reg_access(1'b1, tableau_address(layer, row, 3), data[127:96], value, completed);
      begin
        wait (request_raised);
        reg_cycles(random_below(4));
        pulse_reg_reset(REG_RESET_CYCLES);
      end
    join
    for (int word = 0; word < 4; word++) begin
      reg_read(tableau_address(layer, row, word), seen[32 * word +: 32]);
    end
    if (seen != data && seen != row_before) begin
      fail($sformatf("row %0d is partly written after a reg reset during its commit", row));
    end
    tableau_model[layer][row] = seen;
    wait_commands(800, "reg reset");
    wait_words(200, "reg reset");
    wait_snapshots(5, 1000, "reg reset");

    // staging and ROW_INCOMPLETE cleared by a reg reset
    row = random_checked_row();
    data = random_row();
    reg_write(tableau_address(layer, row, 3), data[127:96]);
    reg_write(tableau_address(layer, row, 0), data[31:0]);
    reg_write(tableau_address(layer, row, 1), data[63:32]);
    reg_write(tableau_address(layer, row, 2), data[95:64]);
    pulse_reg_reset(REG_RESET_CYCLES);
    reg_check(ERROR_ADDRESS, 32'd0, 32'hFFFF_FFFF, "ERROR after a reg reset");
    reg_write(tableau_address(layer, row, 3), data[127:96]);
    check_row(layer, row, "word 3 after a reg reset");
    check_counts("resets");
  endtask

  // SNAPSHOT PORT THROUGH A CORE RESET
  // A read is taken at the last clk_rd edge before rst_core_n falls, and a
  // read or a release is tried at edge probe_edge after the fall and at the
  // first edge after the reset. The task drives these pins between edges, and
  // rd_side clears them after the edge that samples them.
  task automatic snapshot_core_reset(int layer, real phase, int probe_edge, bit try_release);
    string what;

    what = $sformatf("core reset at %0.4f of the clk_rd period, %s at edge %0d",
                     phase, try_release ? "release" : "read", probe_edge);

    // one or two layers, so that each snapshot differs from the one before
    push_command(plain_command(BATCH_START));
    repeat (1 + probe_edge % 2) push_command(layer_command(layer));
    push_command(plain_command(BATCH_END));
    wait_commands(400, what);
    wait_avail(1'b1, 400, what);

    // read at the last edge before the fall
    @(posedge clk_rd);
    #(RD_PERIOD * 0.3);
    snap_rd_en = 1'b1;
    snap_addr = 6'(random_below(SHOTS));
    @(posedge clk_rd);
    #(RD_PERIOD * phase);
    if (pending_reads.size() != 1) fail({what, ": the read before the fall was not taken"});

    rst_core_n = 1'b0;
    core_reset_models();
    core_fall_edges = 0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(core_period * 0.4);
        rst_core_n = 1'b1;
        if (try_release) snap_release = 1'b1;
        else snap_rd_en = 1'b1;
      end
      begin
        if (probe_edge > 1) begin
          repeat (probe_edge - 1) @(posedge clk_rd);
          #(RD_PERIOD * 0.3);
        end
        if (try_release) snap_release = 1'b1;
        else snap_rd_en = 1'b1;
      end
    join
    rd_cycles(4);
    core_fall_edges = -1;
    if (try_release) reg_check(STATUS_ADDRESS, 32'h0, 32'h0000_000F, {what, ": STATUS after the reset"});
  endtask

  // TEST: MINIMUM-LENGTH RESETS IN EVERY CYCLE OF A CROSSING
  task automatic test_reset_sweep();
    int layer;
    int row_first;
    int row_second;
    logic [31:0] value;
    bit completed;
    int target;

    choose_checked_rows();
    layer = random_below(LAYERS);
    load_layer(layer);
    reader_mode = READER_NORMAL;
    reader_shots = 8;

    // Register transfer: reg reset alone, all resets, core reset alone. The
    // offsets span the whole four-phase handshake (about 11 reg cycles).
    for (int which = 0; which < 3; which++) begin
      int offsets;
      offsets = (which == 2) ? 50 : 12;
      for (int offset = 0; offset < offsets; offset++) begin
        row_first = random_checked_row();
        row_second = random_checked_row();
        fork
          reg_access(1'b0, tableau_address(layer, row_first, offset % 4), 32'd0, value, completed);
          begin
            wait (request_raised);
            if (which == 2) begin
              core_cycles(offset);
              pulse_core_reset(CORE_RESET_CYCLES);
            end else begin
              reg_cycles(offset);
              #(REG_PERIOD * 0.3);
              if (which == 0) begin
                rst_reg_n = 1'b0;
                register_reset_models();
                repeat (REG_RESET_CYCLES) @(posedge clk_reg);
                #(REG_PERIOD * 0.4);
                rst_reg_n = 1'b1;
              end else begin
                pulse_all_resets();
              end
            end
          end
        join
        if (which == 2 && !completed) fail("a register read did not complete across a core reset");
        if (completed && value != tableau_model[layer][row_first][32 * (offset % 4) +: 32]) begin
          fail($sformatf("register read across a reset at offset %0d returned %h", offset, value));
        end
        reg_check(tableau_address(layer, row_second, 3 - offset % 4),
                  tableau_model[layer][row_second][32 * (3 - offset % 4) +: 32], 32'hFFFF_FFFF,
                  $sformatf("first access after a reset at offset %0d", offset));
      end
    end
    reg_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID after resets in transfers");
    clear_errors();

    // snapshot release: core reset, rd reset and all resets after it
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 8; offset++) begin
        int releases_before;
        target = snapshots_read + 1;
        releases_before = releases;
        reg_write(SEED_ADDRESS, random32());
        run_batch('{layer}, "release crossing");
        wait_snapshots(target, 1000, "release crossing");
        while (releases == releases_before) @(posedge clk_rd);
        if (which == 0) begin
          core_cycles(offset);
          pulse_core_reset(CORE_RESET_CYCLES);
        end else if (which == 1) begin
          rd_cycles(offset);
          pulse_rd_reset(RD_RESET_CYCLES);
        end else begin
          rd_cycles(offset);
          #(RD_PERIOD * 0.3);
          pulse_all_resets();
        end
        rd_cycles(20);
        if (snap_avail) begin
          note($sformatf("a released snapshot came back after a reset %0d cycles after its release", offset));
          wait_snapshots(target + 1, 1000, "released snapshot after a reset");
        end
      end
    end

    // full flag: rd or core reset in each cycle around the end of the copy
    for (int offset = 56; offset < 80; offset++) begin
      target = snapshots_read + 1;
      push_command(plain_command(BATCH_START));
      push_command(layer_command(layer));
      push_command(plain_command(BATCH_END));
      wait_commands(400, "full flag crossing");
      core_cycles(offset);
      if (offset % 2 == 0) begin
        pulse_rd_reset(RD_RESET_CYCLES);
        wait_snapshots(target, 1000, "snapshot kept across an rd reset");
      end else begin
        pulse_core_reset(CORE_RESET_CYCLES);
        rd_cycles(30);
        if (snap_avail) fail("snap_avail high long after a core reset");
      end
      wait_words(200, "full flag crossing");
    end

    // snapshot port through a core reset, at eight phases of clk_rd
    reader_mode = READER_OFF;
    for (int phase = 0; phase < 8; phase++) begin
      for (int probe_edge = 1; probe_edge <= 8; probe_edge++) begin
        snapshot_core_reset(layer, (real'(phase) + 0.5) / 8.0, probe_edge, 1'b0);
        snapshot_core_reset(layer, (real'(phase) + 0.5) / 8.0, probe_edge, 1'b1);
      end
    end
    reader_mode = READER_NORMAL;
    target = snapshots_read + 1;
    run_batch('{layer}, "after the snapshot probes");
    wait_snapshots(target, 1000, "after the snapshot probes");

    // all three resets together from a busy state
    for (int iteration = 0; iteration < 4; iteration++) begin
      ready_mode = READY_RANDOM;
      push_command(plain_command(BATCH_START));
      for (int i = 0; i < 3; i++) push_command(layer_command(layer));
      push_command(plain_command(BATCH_END));
      fork
        begin
          for (int i = 0; i < 2; i++) begin
            reg_access(1'b0, tableau_address(layer, random_checked_row(), random_below(4)), 32'd0, value, completed);
          end
        end
        begin
          core_cycles(40 + random_below(100));
          #(core_period * 0.37);
          pulse_all_resets();
          drop_waiting_commands();
        end
      join
      ready_mode = READY_HIGH;
      wait_commands(200, "after all resets");
      target = snapshots_read + 1;
      reg_check(SEED_ADDRESS, 32'd0, 32'hFFFF_FFFF, "SEED after all resets");
      run_batch('{layer, layer}, "after all resets");
      wait_words(200, "after all resets");
      wait_snapshots(target, 1000, "after all resets");
      check_counts("after all resets");
      clear_errors();
    end
  endtask

  // WRITES ACROSS A CORE RESET
  // The pin falls offset ns after the clk_reg edge from which the host raises
  // reg_req, and stays low for exactly CORE_RESET_CYCLES rising edges of
  // clk_core. ack_phase is where the host saw reg_ack: 0 before the fall, 1
  // while the pin was low, 2 after the rise. The caller applies the write.
  localparam int REQUEST_LEAD = 2;

  real core_edge_time = 0.0;

  always @(posedge clk_core) core_edge_time = $realtime;

  task automatic write_across_core_reset(logic [13:0] address, logic [31:0] data, real offset,
                                         output bit completed, output int ack_phase);
    logic [31:0] unused;
    real start;
    real fall_time;
    real rise_time;

    @(posedge clk_reg);
    start = $realtime;
    fork
      begin
        reg_cycles(REQUEST_LEAD);
        reg_access(1'b1, address, data, unused, completed);
      end
      begin
        #(REG_PERIOD * (REQUEST_LEAD + 1) + offset);

        // A fall within 30 ps of a clk_core rising edge is moved 60 ps later,
        // so that the number of edges with the pin low is exact.
        if ($realtime - core_edge_time < 0.03 || core_edge_time + core_period - $realtime < 0.03) begin
          #0.06;
        end
        rst_core_n = 1'b0;
        core_reset_models();
        fall_time = $realtime;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(core_period * 0.4);
        rst_core_n = 1'b1;
        rise_time = $realtime;
      end
    join

    if (request_time - HOST_SKEW - start > REG_PERIOD * (REQUEST_LEAD + 1) + 0.002) begin
      fail("bench error: a request across a core reset rose late");
    end
    ack_phase = 0;
    if (!completed) begin
      fail($sformatf("no reg_ack for a write to %h across a core reset at %0.4f ns", address, offset));
    end else if (ack_time > rise_time) begin
      ack_phase = 2;
    end else if (ack_time > fall_time) begin
      ack_phase = 1;
    end
    core_cycles(20);
  endtask

  function automatic string ack_phase_name(int ack_phase);
    case (ack_phase)
      0: return "before the fall";
      1: return "while the pin was low";
      default: return "after the rise";
    endcase
  endfunction

  // SEED written in every quarter core period of its handshake
  task automatic seed_across_core_reset(real first_offset, int offsets);
    int writes [3] = '{0, 0, 0};
    int lost [3] = '{0, 0, 0};
    logic [31:0] value;
    logic [31:0] seen;
    real offset;
    bit completed;
    int ack_phase;

    for (int step = 0; step < offsets; step++) begin
      offset = first_offset + step * core_period / 4.0;
      do begin
        value = random32();
      end while (value == 32'd0 || value == seed_model);
      write_across_core_reset(SEED_ADDRESS, value, offset, completed, ack_phase);
      if (!completed) continue;
      apply_write(SEED_ADDRESS, value);
      writes[ack_phase]++;
      reg_read(SEED_ADDRESS, seen);
      if (seen != value) begin
        lost[ack_phase]++;
        fail($sformatf("SEED %h after a core reset at %0.4f ns in its write of %h, acknowledge seen %s",
                       seen, offset, value, ack_phase_name(ack_phase)));
      end
    end
    note($sformatf("SEED across a core reset at %0d offsets: lost in %0d of %0d with the acknowledge before the fall, %0d of %0d while the pin was low, %0d of %0d after the rise",
                   offsets, lost[0], writes[0], lost[1], writes[1], lost[2], writes[2]));
  endtask

  // Word 2 of a row across the reset, words 0 and 1 before it, word 3 after
  task automatic staging_across_core_reset(int layer, real first_offset, int offsets, int quarters);
    int lost = 0;
    logic [127:0] data;
    logic [31:0] error;
    real offset;
    bit completed;
    int ack_phase;
    int row;

    for (int step = 0; step < offsets; step += quarters) begin
      offset = first_offset + step * core_period / 4.0;
      row = random_checked_row();
      do begin
        data = random_row();
      end while (data == tableau_model[layer][row]);
      reg_write(tableau_address(layer, row, 0), data[31:0]);
      reg_write(tableau_address(layer, row, 1), data[63:32]);
      write_across_core_reset(tableau_address(layer, row, 2), data[95:64], offset, completed, ack_phase);
      if (!completed) continue;
      apply_write(tableau_address(layer, row, 2), data[95:64]);
      reg_write(tableau_address(layer, row, 3), data[127:96]);
      reg_read(ERROR_ADDRESS, error);
      if (error != {29'd0, error_model}) begin
        lost++;
        fail($sformatf("ERROR %h after word 3 of a row whose word 2 met a core reset at %0.4f ns, acknowledge seen %s",
                       error, offset, ack_phase_name(ack_phase)));
        clear_errors();
      end
      check_row(layer, row, $sformatf("row whose word 2 met a core reset at %0.4f ns", offset));
    end
    note($sformatf("staging across a core reset: %0d offsets, %0d rows not committed", (offsets + quarters - 1) / quarters, lost));
  endtask

  // Word 3 across the reset: written, not written with ROW_INCOMPLETE, or
  // written and then issued again, which sets ROW_INCOMPLETE. The last two
  // follow a cut commit, whose acknowledge comes after the rise.
  task automatic commit_across_core_reset(int layer, real first_offset, int offsets, int quarters);
    int outcomes [3] = '{0, 0, 0};
    logic [127:0] data;
    logic [127:0] previous;
    logic [127:0] seen;
    logic [31:0] error;
    real offset;
    bit completed;
    bit incomplete;
    int ack_phase;
    int row;

    for (int step = 0; step < offsets; step += quarters) begin
      offset = first_offset + step * core_period / 4.0;
      row = random_checked_row();
      previous = tableau_model[layer][row];
      do begin
        data = random_row();
      end while (data == previous);
      for (int word = 0; word < 3; word++) begin
        reg_write(tableau_address(layer, row, word), data[32 * word +: 32]);
      end
      write_across_core_reset(tableau_address(layer, row, 3), data[127:96], offset, completed, ack_phase);
      if (!completed) continue;
      stage_valid = 3'b000;
      reg_read(ERROR_ADDRESS, error);
      incomplete = error[2];
      if (((error ^ {29'd0, error_model}) & 32'hFFFF_FFFB) != 32'd0) begin
        fail($sformatf("ERROR %h after a word 3 across a core reset", error));
      end
      for (int word = 0; word < 4; word++) begin
        reg_read(tableau_address(layer, row, word), seen[32 * word +: 32]);
      end
      if (seen != data && seen != previous) begin
        fail($sformatf("row %0d written in part after a core reset at %0.4f ns in its word 3", row, offset));
      end else if (seen == previous && !incomplete) begin
        fail($sformatf("row %0d not written and no ROW_INCOMPLETE after a core reset at %0.4f ns in its word 3, acknowledge seen %s",
                       row, offset, ack_phase_name(ack_phase)));
      end else if (ack_phase < 2 && (seen != data || incomplete)) begin
        fail($sformatf("row %0d %s and ERROR %h after a core reset at %0.4f ns in its word 3, acknowledge seen %s",
                       row, (seen == data) ? "written" : "not written", error, offset, ack_phase_name(ack_phase)));
      end else if (seen == data) begin
        outcomes[incomplete ? 2 : 0]++;
      end else begin
        outcomes[1]++;
      end
      commit_row(layer, row, seen);
      if (incomplete) begin
        error_model = error_model | ROW_INCOMPLETE;
        reg_write(ERROR_ADDRESS, {29'd0, ROW_INCOMPLETE});
      end
    end
    note($sformatf("word 3 across a core reset: %0d offsets, row written %0d, not written %0d, written and ROW_INCOMPLETE %0d",
                   (offsets + quarters - 1) / quarters, outcomes[0], outcomes[1], outcomes[2]));
  endtask

  // TEST: REGISTER WRITES ACROSS A CORE RESET
  // The sweep starts with a reset that ends before reg_req rises and stops a
  // clk_reg period after an undisturbed handshake has ended. Resets of the
  // other domains and commands stay off meanwhile.
  task automatic test_reset_writes();
    int layer;
    int offsets;
    int target;
    real start;
    real handshake;
    real first_offset;

    choose_checked_rows();
    layer = random_below(LAYERS);
    load_layer(layer);
    reader_mode = READER_NORMAL;
    reader_shots = 8;

    // undisturbed handshake length
    @(posedge clk_reg);
    start = $realtime;
    reg_write(SEED_ADDRESS, random32());
    handshake = $realtime - HOST_SKEW - start - REG_PERIOD;
    first_offset = -(CORE_RESET_CYCLES + 1) * core_period;
    offsets = int'((handshake + REG_PERIOD - first_offset) / (core_period / 4.0)) + 1;
    note($sformatf("undisturbed handshake %0.3f ns, %0d offsets from %0.4f ns", handshake, offsets, first_offset));

    seed_across_core_reset(first_offset, offsets);
    target = snapshots_read + 1;
    run_batch('{layer, layer}, "seed written across a core reset");
    wait_words(200, "seed written across a core reset");
    wait_snapshots(target, 1000, "seed written across a core reset");

    // The row sweeps step three quarters of a core period to save time, and
    // their falls still take all four quarters of the core clock.
    staging_across_core_reset(layer, first_offset, offsets, 3);
    commit_across_core_reset(layer, first_offset, offsets, 3);
    target = snapshots_read + 1;
    reg_write(SEED_ADDRESS, random32());
    run_batch('{layer, layer}, "rows written across a core reset");
    wait_words(200, "rows written across a core reset");
    wait_snapshots(target, 1000, "rows written across a core reset");
    check_counts("writes across a core reset");
  endtask

  // TEST: CAPTURE MODE
  // With test_mode high and scan_en low every top flop runs on clk_scan0 and
  // pair p on clk_scan<p>. The four pins carry one waveform (see CLOCKS).
  task automatic test_capture();
    int chosen [$];

    choose_checked_rows();
    pick_layers(2, chosen);
    reg_check(ID_ADDRESS, ID_VALUE, 32'hFFFF_FFFF, "ID in capture mode");
    load_layer(chosen[0]);
    load_layer(chosen[1]);
    check_row(chosen[1], random_checked_row(), "read-back in capture mode");
    reader_mode = READER_NORMAL;
    reg_write(SEED_ADDRESS, random32());
    run_batch('{chosen[0], chosen[1]}, "capture mode");
    wait_words(200, "capture mode");
    wait_snapshots(1, 1000, "capture mode");
    core_cycles(10);
    check_counts("capture mode");
  endtask

  // TEST: CROSS-CHECK AGAINST A REFERENCE MODEL FILE
  // Loads the layers that the case uses, runs its batch and compares every
  // word and the snapshot with the file. Returns the distinct layers.
  task automatic run_model_case(output int distinct [$]);
    string name;
    string path;
    int count;
    int layers [$];
    bit used [LAYERS];

    distinct.delete();
    if (!$value$plusargs("case=%s", name)) name = $sformatf("s%0d_random", SHOTS_PER_TILE);
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < 65536; i++) case_words[i] = 32'd0;
    $readmemh(path, case_words);
    if (case_words[0] != CASE_MAGIC) begin
      fail($sformatf("%s is missing or does not begin with the magic word", path));
      return;
    end
    if (case_words[1] != SHOTS_PER_TILE) begin
      fail($sformatf("%s is for %0d shots per tile, the design has %0d", path, case_words[1], SHOTS_PER_TILE));
      return;
    end

    count = int'(case_words[3]);
    for (int i = 0; i < LAYERS; i++) used[i] = 1'b0;
    for (int i = 0; i < count; i++) begin
      layers.push_back(int'(case_words[4 + i][3:0]));
      used[case_words[4 + i][3:0]] = 1'b1;
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!used[layer]) continue;
      distinct.push_back(layer);
      for (int row = 0; row < ROWS; row++) begin
        logic [127:0] data;
        for (int k = 0; k < 4; k++) data[32 * k +: 32] = case_words[4 + count + 512 * layer + 4 * row + k];
        write_row(layer, row, data);
      end
    end
    case_correction_base = 4 + count + LAYERS * ROWS * 4;
    case_correction_index = 0;
    case_snapshot_base = case_correction_base + count * WORDS * 8;

    reader_mode = READER_NORMAL;
    reg_write(SEED_ADDRESS, case_words[2]);
    model_mode = 1'b1;
    run_batch(layers, name);
    wait_words(400, name);
    wait_snapshots(snapshots_read + 1, 1000, name);
    model_mode = 1'b0;
    if (case_correction_index != count * WORDS) fail($sformatf("%s: not every expected word was used", name));
    note($sformatf("%s: %0d layer commands and the snapshot compared with the model file", name, count));
  endtask

  task automatic test_model();
    int distinct [$];
    run_model_case(distinct);
  endtask

  // MAIN
  initial begin : main
    int seed_value;
    real limit;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    random_state = random_state ^ (64'(seed_value) * 64'h9E3779B97F4A7C15);
    for (int i = 0; i < 8; i++) void'(random32());
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int row = 0; row < ROWS; row++) begin
        tableau_known[layer][row] = 1'b0;
        tableau_model[layer][row] = '0;
      end
    end
    for (int s = 0; s < 64; s++) begin
      snap_reference_x[s] = '0;
      snap_reference_z[s] = '0;
      snap_latest_x[s] = '0;
      snap_latest_z[s] = '0;
    end
    reader_restart();

    case (test_name)
      "workload": limit = 120000.0;
      "stalls": limit = 50000.0;
      "registers": limit = 60000.0;
      "snapshots": limit = 60000.0;
      "commands": limit = 70000.0;
      "resets": limit = 30000.0;
      "reset_sweep": limit = 90000.0;
      "reset_writes": limit = 150000.0;
      "model": limit = 100000.0;
      "capture": limit = 40000.0;
      default: limit = 1000.0;
    endcase
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit));
        finish_run();
      end
    join_none

    if (test_name == "capture") test_mode = 1'b1;
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "registers": test_registers();
      "snapshots": test_snapshots();
      "commands": test_commands();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "reset_writes": test_reset_writes();
      "model": test_model();
      "capture": test_capture();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_commands(1000, "end of run");
    wait_words(1000, "end of run");
    rd_cycles(8);
    if (pending_reads.size() > 0) fail("snapshot reads still outstanding at the end");
    if (words_checked == 0 && test_name != "unknown") fail("no correction word was checked");
    $display("words checked %0d, snapshot reads checked %0d, snapshots read whole %0d, commands %0d",
             words_checked, snapshot_reads_checked, snapshots_read, accepted_commands);
    finish_run();
  end

endmodule


