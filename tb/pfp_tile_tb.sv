`include "pfp_params.vh"

module pfp_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int LANES = `SHOTS_PER_TILE;
  localparam int GROUPS = 32;
  localparam int ROWS = 128;
  localparam int RESET_CYCLES = 8;
  localparam int FILL_CYCLES = 33;

  // MATRICES
  localparam int ZERO = 0;
  localparam int IDENTITY = 1;
  localparam int ALL_ONES = 2;
  localparam int SHIFT = 3;
  localparam int SWAP = 4;
  localparam int SPARSE = 5;
  localparam int LIGHT = 6;
  localparam int RANDOM = 7;
  localparam int MATRICES = 16;

  // BENCH CLOCK
  logic clk = 1'b0;

  // DUT PORTS
  logic clock_pin = 1'b0;
  logic rst_n = 1'b0;
  logic [511:0] row_data = '0;
  logic row_valid = 1'b0;
  logic [4:0] row_group = 5'd0;
  logic boundary = 1'b0;
  logic twirl_en = 1'b0;
  logic batch_start = 1'b0;
  logic [31:0] seed = 32'd0;
  logic [2:0] tile_id = 3'd0;
  logic [2:0] rdo_lane = 3'd0;
  logic rdo_en = 1'b0;
  wire [127:0] rdo_data;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  wire [3:0] scan_out;

  pfp_tile dut (
    .clk         (clock_pin),
    .rst_n       (rst_n),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_group   (row_group),
    .boundary    (boundary),
    .twirl_en    (twirl_en),
    .batch_start (batch_start),
    .seed        (seed),
    .tile_id     (tile_id),
    .rdo_lane    (rdo_lane),
    .rdo_en      (rdo_en),
    .rdo_data    (rdo_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK
  real period = 0.8888;

  initial begin : core_clock
    real edge_time;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.8888;
    end
    edge_time = 0.1;
    forever begin
      #(edge_time - $realtime);
      clk = ~clk;
      clock_pin = clk;
      edge_time = edge_time + period / 2.0;
    end
  end

  // FAILURES AND RANDOM NUMBERS
  int failures = 0;
  string test_name = "clear";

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

  // TWIRL REFERENCE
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
      if (shot[i]) mix = mix ^ constants[i];
    end
    return mix;
  endfunction

  function automatic logic [31:0] field_mask(int field);
    case (field)
      0: return 32'h0000_001F;
      1: return 32'h0000_0FE0;
      2: return 32'h001F_F000;
      default: return 32'hFFE0_0000;
    endcase
  endfunction

  function automatic logic [31:0] field_low_bit(int field);
    case (field)
      0: return 32'h0000_0001;
      1: return 32'h0000_0020;
      2: return 32'h0000_1000;
      default: return 32'h0020_0000;
    endcase
  endfunction

  function automatic logic [31:0] step_state(logic [31:0] state);
    logic [4:0] a;
    logic [6:0] b;
    logic [8:0] c;
    logic [10:0] d;
    a = state[4:0];
    b = state[11:5];
    c = state[20:12];
    d = state[31:21];
    a = {a[3] ^ a[0], a[4:1]};
    b = {b[6] ^ b[0], b[6:1]};
    c = {c[5] ^ c[0], c[8:1]};
    d = {d[9] ^ d[0], d[10:1]};
    return {d, c, b, a};
  endfunction

  function automatic logic step_output(logic [31:0] state);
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

  function automatic int shot_of(int lane);
    return 2 * (int'(tile_id[2:1]) * LANES + lane) + int'(tile_id[0]);
  endfunction

  // MATRICES
  logic [127:0] matrix [MATRICES][ROWS];

  function automatic void make_matrices();
    for (int r = 0; r < ROWS; r++) begin
      matrix[ZERO][r] = '0;
      matrix[IDENTITY][r] = 128'd1 << r;
      matrix[ALL_ONES][r] = '1;
      matrix[SHIFT][r] = 128'd1 << ((r + 1) % ROWS);
      matrix[SWAP][r] = 128'd1 << (r ^ 1);
      matrix[SPARSE][r] = 128'd1 << random_below(ROWS);
      matrix[LIGHT][r] = random128() & random128() & random128();
      for (int m = RANDOM; m < MATRICES; m++) begin
        matrix[m][r] = random128();
      end
    end
  endfunction

  function automatic logic [511:0] pack_rows(int index, int group);
    logic [511:0] data;
    for (int b = 0; b < 128; b++) begin
      for (int j = 0; j < 4; j++) begin
        data[4 * b + j] = matrix[index][4 * group + j][b];
      end
    end
    return data;
  endfunction

  function automatic logic [127:0] slot_row(logic [511:0] data, int slot);
    logic [127:0] row;
    for (int b = 0; b < 128; b++) begin
      row[b] = data[4 * b + slot];
    end
    return row;
  endfunction

  function automatic logic [127:0] group_mask(logic [31:0] groups);
    logic [127:0] mask;
    for (int g = 0; g < GROUPS; g++) begin
      mask[4 * g +: 4] = {4{groups[g]}};
    end
    return mask;
  endfunction

  function automatic logic [31:0] nonzero_groups(logic [127:0] value);
    logic [31:0] groups;
    for (int g = 0; g < GROUPS; g++) begin
      groups[g] = value[4 * g +: 4] != 4'd0;
    end
    return groups;
  endfunction

  // TILE MODEL
  // The model follows the tile cycle rules edge by edge from the inputs that
  // the tile samples, and predicts rdo_data for the next edge.
  logic [127:0] model_current [LANES];
  logic [127:0] model_next [LANES];
  logic [127:0] model_twirl [LANES];
  logic [31:0] model_generator [LANES];
  logic [31:0] next_written = '0;
  bit refill_active = 1'b0;
  int refill_group = 0;
  bit twirl_full = 1'b0;
  bit model_known = 1'b0;
  logic [127:0] read_expect = '0;

  // tallies of what the run reached
  longint edges = 0;
  int reads_checked = 0;
  int reads_nonzero = 0;
  int reads_during_reset = 0;
  logic [LANES-1:0] lanes_read = '0;
  logic [31:0] pending_start [LANES];
  logic [31:0] pending_reset [LANES];
  logic [31:0] cleared_by_start = '0;
  logic [31:0] cleared_by_reset = '0;
  logic [31:0] masked_next = '0;
  logic [3:0] fields_fixed = '0;
  int starts = 0;
  int starts_in_refill = 0;
  int resets = 0;
  int twirl_boundaries = 0;
  int plain_boundaries = 0;
  int bypass_twirl = 0;
  int bypass_plain = 0;
  int gap_boundaries = 0;
  int plain_in_refill = 0;

  function automatic logic [3:0] twirl_bits(int lane);
    logic [3:0] value;
    for (int k = 0; k < 4; k++) begin
      value[k] = step_output(model_generator[lane]);
      model_generator[lane] = step_state(model_generator[lane]);
    end
    return value;
  endfunction

  function automatic void model_edge();
    logic [127:0] read_value;
    logic [127:0] effective;
    logic [127:0] new_current [LANES];
    logic [3:0] product [LANES];
    logic [31:0] loaded;
    bit bypass;

    // readout of the old frame
    read_value = '0;
    if (!rst_n && rdo_en) reads_during_reset++;
    if (rst_n && rdo_en && model_known) begin
      if (int'(rdo_lane) >= LANES) begin
        fail($sformatf("bench error: readout of lane %0d", rdo_lane));
      end else begin
        read_value = model_current[rdo_lane];
        reads_checked++;
        if (read_value != '0) begin
          reads_nonzero++;
          lanes_read[rdo_lane] = 1'b1;
        end
        cleared_by_start |= pending_start[rdo_lane];
        cleared_by_reset |= pending_reset[rdo_lane];
      end
    end

    if (!rst_n) begin
      if (boundary || batch_start || row_valid) fail("bench error: control with rst_n low");
      if (model_known) resets++;
      for (int l = 0; l < LANES; l++) begin
        if (model_known) pending_reset[l] |= nonzero_groups(model_current[l]);
        model_current[l] = '0;
      end
      next_written = '0;
      refill_active = 1'b0;
      twirl_full = 1'b0;
      model_known = 1'b1;
    end else if (batch_start) begin
      if (boundary || row_valid) fail("bench error: batch_start with a boundary or rows");
      starts++;
      if (refill_active) starts_in_refill++;
      for (int l = 0; l < LANES; l++) begin
        pending_start[l] |= nonzero_groups(model_current[l]);
        model_current[l] = '0;
        loaded = seed ^ shot_mix(shot_of(l));
        for (int f = 0; f < 4; f++) begin
          if ((loaded & field_mask(f)) == 32'd0) begin
            loaded = loaded | field_low_bit(f);
            fields_fixed[f] = 1'b1;
          end
        end
        model_generator[l] = loaded;
      end
      next_written = '0;
      refill_active = 1'b1;
      refill_group = 0;
      twirl_full = 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        new_current[l] = model_current[l];
        for (int j = 0; j < 4; j++) begin
          product[l][j] = ^(slot_row(row_data, j) & model_current[l]);
        end
      end

      // boundary
      if (boundary) begin
        bypass = row_valid && row_group == 5'd31;
        if (twirl_en && !twirl_full) fail("bench error: boundary with twirl before T is full");
        if (row_valid && !bypass) fail("bench error: boundary with rows other than group 31");
        if (twirl_en) twirl_boundaries++;
        else plain_boundaries++;
        if (!twirl_en && refill_active) plain_in_refill++;
        if (bypass && twirl_en) bypass_twirl++;
        if (bypass && !twirl_en) bypass_plain++;
        if (!bypass && next_written[31]) gap_boundaries++;
        for (int l = 0; l < LANES; l++) begin
          effective = model_next[l] & group_mask(next_written);
          masked_next |= nonzero_groups(model_next[l]) & ~next_written & ~{bypass, 31'd0};
          if (bypass) effective[127:124] = product[l];
          if (twirl_en) effective = effective ^ model_twirl[l];
          new_current[l] = effective;
          pending_start[l] = '0;
          pending_reset[l] = '0;
        end
      end

      // products
      if (row_valid) begin
        for (int l = 0; l < LANES; l++) begin
          model_next[l][4 * row_group +: 4] = product[l];
        end
        next_written[row_group] = 1'b1;
      end

      // twirl refill
      if (boundary && twirl_en) begin
        for (int l = 0; l < LANES; l++) begin
          model_twirl[l][3:0] = twirl_bits(l);
        end
        refill_active = 1'b1;
        refill_group = 1;
        twirl_full = 1'b0;
      end else if (refill_active) begin
        for (int l = 0; l < LANES; l++) begin
          model_twirl[l][4 * refill_group +: 4] = twirl_bits(l);
        end
        if (refill_group == GROUPS - 1) begin
          refill_active = 1'b0;
          twirl_full = 1'b1;
        end else begin
          refill_group++;
        end
      end

      for (int l = 0; l < LANES; l++) begin
        model_current[l] = new_current[l];
      end
    end

    read_expect = read_value;
  endfunction

  // STIMULUS PLAN
  // A run is a queue of cycles, each naming what the tile must see at one
  // edge. Inputs that a cycle leaves free are driven with random values.
  typedef struct {
    bit reset_low;
    bit start;
    logic [31:0] start_seed;
    bit layer_boundary;
    bit with_twirl;
    bit rows;
    int rows_matrix;
    int rows_group;
    bit read_given;
    bit read;
    int read_lane;
  } step_t;

  step_t plan [$];
  step_t idle_step = '{default: 0};

  function automatic void extend(int at);
    while (plan.size() <= at) plan.push_back(idle_step);
  endfunction

  function automatic void plan_cut(int at);
    while (plan.size() > at) void'(plan.pop_back());
  endfunction

  function automatic void plan_reset(int at, int cycles);
    for (int i = at; i < at + cycles; i++) begin
      extend(i);
      plan[i].reset_low = 1'b1;
    end
  endfunction

  function automatic void plan_start(int at, logic [31:0] value);
    extend(at);
    plan[at].start = 1'b1;
    plan[at].start_seed = value;
  endfunction

  function automatic void plan_boundary(int at, bit twirl);
    extend(at);
    if (plan[at].layer_boundary) fail($sformatf("bench error: two boundaries at step %0d", at));
    plan[at].layer_boundary = 1'b1;
    plan[at].with_twirl = twirl;
  endfunction

  function automatic void plan_rows(int at, int index, int group);
    extend(at);
    if (plan[at].rows) fail($sformatf("bench error: two row groups at step %0d", at));
    plan[at].rows = 1'b1;
    plan[at].rows_matrix = index;
    plan[at].rows_group = group;
  endfunction

  function automatic void plan_read(int at, int lane);
    extend(at);
    plan[at].read_given = 1'b1;
    plan[at].read = 1'b1;
    plan[at].read_lane = lane;
  endfunction

  function automatic void plan_no_read(int at);
    extend(at);
    plan[at].read_given = 1'b1;
    plan[at].read = 1'b0;
  endfunction

  function automatic void plan_read_all(int at);
    for (int l = 0; l < LANES; l++) begin
      plan_read(at + l, l);
    end
  endfunction

  // Boundary at step at, row group g at at+1+g and the readout word w at
  // at+1+w from lane w mod LANES, as the top drives a tile. Returns the step
  // of a back-to-back boundary.
  function automatic int plan_layer(int at, int index, bit twirl);
    plan_boundary(at, twirl);
    for (int g = 0; g < GROUPS; g++) begin
      plan_rows(at + 1 + g, index, g);
      plan_read(at + 1 + g, g % LANES);
    end
    return at + GROUPS;
  endfunction

  task automatic execute();
    wait (plan.size() == 0);
    @(posedge clk);
  endtask

  // EDGES
  // The model reads the inputs that the tile samples at this edge, and the
  // next step is driven after it, as a top flop would.
  always @(posedge clk) begin : bench_edge
    step_t step;

    edges++;
    if (failures >= 200) finish_run();

    if (model_known && rdo_data !== read_expect) begin
      fail($sformatf("rdo_data %h, expected %h (groups %h differ)", rdo_data, read_expect,
                     nonzero_groups(rdo_data ^ read_expect)));
    end
    model_edge();

    step = plan.size() > 0 ? plan.pop_front() : idle_step;
    rst_n <= !step.reset_low;
    batch_start <= step.start;
    seed <= step.start ? step.start_seed : random32();
    boundary <= step.layer_boundary;
    twirl_en <= step.layer_boundary ? step.with_twirl : 1'(random_below(2));
    row_valid <= step.rows;
    row_group <= step.rows ? 5'(step.rows_group) : 5'(random_below(GROUPS));
    row_data <= step.rows ? pack_rows(step.rows_matrix, step.rows_group)
                          : {random128(), random128(), random128(), random128()};
    if (step.read_given) begin
      rdo_en <= step.read;
      rdo_lane <= step.read ? 3'(step.read_lane) : 3'(random_below(8));
    end else begin
      rdo_en <= 1'(random_below(2));
      rdo_lane <= 3'(random_below(LANES));
    end
  end

  // GOALS
  function automatic void require(bit condition, string what);
    if (!condition) fail($sformatf("%s: the run did not reach %s", test_name, what));
  endfunction

  // Seed that leaves field f of lane f all zero after the shot mix, so that
  // every field's zero fix is used once.
  function automatic logic [31:0] zero_field_seed();
    logic [31:0] value;
    value = random32();
    for (int f = 0; f < 4; f++) begin
      value = (value & ~field_mask(f)) | (shot_mix(shot_of(f % LANES)) & field_mask(f));
    end
    return value;
  endfunction

  // TESTS
  task automatic test_clear();
    int at;
    int start_at;

    // batch start after dense layers, then a boundary without twirl in the fill
    for (int round = 0; round < 3; round++) begin
      plan_start(0, random32());
      plan_read_all(1);
      at = plan_layer(FILL_CYCLES + round, RANDOM + 3 * round, 1'b1);
      at = plan_layer(at, RANDOM + 3 * round + 1, 1'b1);
      at = plan_layer(at, RANDOM + 3 * round + 2, 1'b1);
      start_at = at + 1 + round;
      plan_start(start_at, random32());
      plan_read_all(start_at + 1);
      plan_boundary(start_at + 12, 1'b0);
      plan_read_all(start_at + 13);
      at = plan_layer(start_at + FILL_CYCLES, IDENTITY, 1'b1);
      at = plan_layer(at, RANDOM + round, 1'b1);
      plan_boundary(at, 1'b0);
      plan_read_all(at + 1);
      execute();
    end

    // single-edge reset after a layer, then reset in mid-layer
    plan_start(0, random32());
    at = plan_layer(FILL_CYCLES, RANDOM + 4, 1'b1);
    at = plan_layer(at, RANDOM + 5, 1'b1);
    plan_reset(at + 1, 1);
    plan_read_all(at + 2);
    plan_boundary(at + 12, 1'b0);
    plan_read_all(at + 13);
    execute();

    plan_start(0, random32());
    at = plan_layer(FILL_CYCLES, RANDOM + 6, 1'b1);
    at = plan_layer(at, RANDOM + 7, 1'b1);
    plan_cut(at - 13);
    plan_reset(at - 13, RESET_CYCLES);
    for (int i = 0; i < RESET_CYCLES; i++) plan_read(at - 13 + i, i % LANES);
    plan_read_all(at - 13 + RESET_CYCLES);
    execute();

    // batch after the reset
    plan_start(0, random32());
    plan_read_all(1);
    at = plan_layer(FILL_CYCLES, RANDOM + 8, 1'b1);
    plan_boundary(at, 1'b0);
    plan_read_all(at + 1);
    execute();

    require(cleared_by_start == '1, "every F_cur group read as zero after a batch start");
    require(cleared_by_reset == '1, "every F_cur group read as zero after a reset");
    require(masked_next == '1, "every stale F_next group masked at a boundary");
    require(reads_during_reset > 0, "a readout during reset");
  endtask

  task automatic test_layers();
    int order [$];
    int at;
    int gap;

    order = '{IDENTITY, RANDOM, SHIFT, SWAP, ALL_ONES, SPARSE, LIGHT, RANDOM + 1, ZERO, RANDOM + 2,
              IDENTITY, RANDOM + 3, LIGHT, SWAP, RANDOM + 4, SHIFT};

    for (int batch = 0; batch < 2; batch++) begin
      plan_start(0, random32());
      at = FILL_CYCLES + batch;
      foreach (order[k]) begin
        gap = (k % 5 == 3) ? 1 + random_below(4) : 0;
        at = plan_layer(at + gap, order[k], 1'b1);
      end

      // batch end back to back, then one after a gap
      plan_boundary(at + batch * 3, 1'b0);
      plan_read_all(at + batch * 3 + 1);
      execute();
    end

    // readout select with rdo_en toggling and lanes in random order
    plan_start(0, random32());
    at = plan_layer(FILL_CYCLES, RANDOM + 5, 1'b1);
    for (int w = 0; w < GROUPS; w++) begin
      if (random_below(3) == 0) plan_no_read(at - GROUPS + 1 + w);
      else plan_read(at - GROUPS + 1 + w, random_below(LANES));
    end
    at = plan_layer(at, RANDOM + 6, 1'b1);
    for (int w = 0; w < GROUPS; w++) begin
      plan_read(at - GROUPS + 1 + w, LANES - 1 - (w % LANES));
    end
    plan_boundary(at, 1'b0);
    for (int i = 0; i < 3 * LANES; i++) begin
      if (i % 3 == 1) plan_no_read(at + 1 + i);
      else plan_read(at + 1 + i, (5 * i) % LANES);
    end
    execute();

    require(bypass_twirl > 0, "a back-to-back boundary with twirl");
    require(bypass_plain > 0, "a back-to-back boundary without twirl");
    require(gap_boundaries > 0, "a boundary after a gap");
    require(lanes_read == '1, "a non-zero frame in every lane");
  endtask

  task automatic test_twirl();
    logic [31:0] seeds [$];
    int at;

    seeds.push_back(zero_field_seed());
    seeds.push_back(shot_mix(shot_of(LANES - 1)));
    seeds.push_back(32'd0);
    seeds.push_back(32'hFFFF_FFFF);
    seeds.push_back(random32());

    foreach (seeds[k]) begin
      // zero layers show each twirl block alone
      plan_start(0, seeds[k]);
      at = plan_layer(FILL_CYCLES, ZERO, 1'b1);
      at = plan_layer(at, ZERO, 1'b1);
      at = plan_layer(at, ZERO, 1'b1);

      // a boundary without twirl leaves T for the next one
      plan_boundary(at, 1'b0);
      plan_read_all(at + 1);
      at = plan_layer(at + 5 + k, IDENTITY, 1'b1);
      at = plan_layer(at, IDENTITY, 1'b1);
      plan_boundary(at + 2, 1'b0);
      at = plan_layer(at + 9, ZERO, 1'b1);
      plan_boundary(at, 1'b0);
      plan_read_all(at + 1);
      execute();
    end

    // batch start inside the fill of another, and an empty batch
    plan_start(0, random32());
    plan_start(10, random32());
    plan_boundary(20, 1'b0);
    plan_read_all(21);
    at = plan_layer(10 + FILL_CYCLES, ZERO, 1'b1);
    at = plan_layer(at, RANDOM, 1'b1);
    plan_boundary(at, 1'b0);
    plan_read_all(at + 1);
    plan_start(at + 20, random32());
    plan_boundary(at + 23, 1'b0);
    plan_read_all(at + 24);
    at = plan_layer(at + 20 + FILL_CYCLES, ZERO, 1'b1);
    plan_boundary(at, 1'b0);
    plan_read_all(at + 1);
    execute();

    require(fields_fixed == 4'hF, "the zero fix of every LFSR field");
    require(starts_in_refill > 0, "a batch start during a fill");
    require(plain_in_refill > 0, "a boundary without twirl during a fill");
    require(lanes_read == '1, "a non-zero frame in every lane");
  endtask

  // A reset at each offset into a batch start and two layers, with the traffic
  // cut where the reset begins, as the top's reset does.
  task automatic test_resets();
    int at;
    int offset;
    int length;

    for (int k = 0; k < 24; k++) begin
      offset = 1 + (k * 29) % (FILL_CYCLES + 2 * GROUPS);
      length = 1 + k % RESET_CYCLES;
      plan_start(0, random32());
      at = plan_layer(FILL_CYCLES, RANDOM + k % 9, 1'b1);
      at = plan_layer(at, RANDOM + (k + 4) % 9, 1'b1);
      plan_boundary(at, 1'b0);
      plan_cut(offset);
      plan_reset(offset, length);
      for (int i = 0; i < length; i++) plan_read(offset + i, random_below(LANES));
      plan_read_all(offset + length);
      if (k % 2 == 0) begin
        plan_boundary(offset + length + LANES, 1'b0);
        plan_read_all(offset + length + LANES + 1);
      end
      execute();
    end

    // batch after the sweep
    plan_start(0, random32());
    at = plan_layer(FILL_CYCLES, RANDOM, 1'b1);
    at = plan_layer(at, RANDOM + 1, 1'b1);
    plan_boundary(at, 1'b0);
    plan_read_all(at + 1);
    execute();

    require(cleared_by_reset == '1, "every F_cur group read as zero after a reset");
    require(reads_during_reset > 0, "a readout during reset");
  endtask

  // MAIN
  initial begin : main
    int seed_value;
    int tile_value;
    real limit;

    if (!$value$plusargs("test=%s", test_name)) test_name = "clear";
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    random_state = random_state ^ (64'(seed_value) * 64'h9E3779B97F4A7C15);
    for (int i = 0; i < 8; i++) void'(random32());
    tile_value = 0;
    void'($value$plusargs("tile=%d", tile_value));
    tile_id = 3'(tile_value);
    for (int l = 0; l < LANES; l++) begin
      pending_start[l] = '0;
      pending_reset[l] = '0;
      model_current[l] = '0;
      model_next[l] = '0;
      model_twirl[l] = '0;
      model_generator[l] = '0;
    end
    make_matrices();

    case (test_name)
      "clear": limit = 8000.0;
      "layers": limit = 8000.0;
      "twirl": limit = 8000.0;
      "resets": limit = 8000.0;
      default: limit = 1000.0;
    endcase
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit));
        finish_run();
      end
    join_none

    // power-on reset
    plan_reset(0, RESET_CYCLES);
    for (int i = 0; i < RESET_CYCLES; i++) plan_read(i, i % LANES);
    plan_read_all(RESET_CYCLES);
    execute();

    case (test_name)
      "clear": test_clear();
      "layers": test_layers();
      "twirl": test_twirl();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    execute();
    repeat (2) @(posedge clk);
    if (reads_checked == 0) fail("no readout was checked");
    if (reads_nonzero == 0) fail("no non-zero frame was read");
    $display("tile %0d, edges %0d, reads checked %0d (%0d non-zero), batch starts %0d, reset edges %0d, boundaries %0d with twirl and %0d without",
             tile_id, edges, reads_checked, reads_nonzero, starts, resets, twirl_boundaries, plain_boundaries);
    finish_run();
  end

endmodule
