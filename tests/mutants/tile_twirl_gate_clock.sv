// Shot tile as written against the mutant whose twirl group 14 gate has its clock inverted.
`include "pfp_params.vh"

module tile_twirl_gate_clock (
  input wire         clk,
  input wire         rst_n_next,
  input wire [511:0] row_data_next,
  input wire         row_valid_next,
  input wire [4:0]   row_group_next,
  input wire         boundary_next,
  input wire         twirl_en_next,
  input wire         batch_start_next,
  input wire [31:0]  seed_next,
  input wire [2:0]   tile_id,
  input wire [2:0]   rdo_lane_next,
  input wire         rdo_en_next
);

  localparam LANES = `SHOTS_PER_TILE;

  // CLOCK AND TILE INPUTS
  // One proof step is half a clock period. Every input but tile_id comes
  // from a top flop on the rising edge, and tile_id is left free.
  (* gclk *) wire step;
  reg clk_last = 1'b1;
  reg first = 1'b1;

  always @(posedge step) begin
    clk_last <= clk;
    first <= 1'b0;
  end

  always @* begin
    assume (clk != clk_last);
  end

  reg         rst_n;
  reg [511:0] row_data;
  reg         row_valid;
  reg [4:0]   row_group;
  reg         boundary;
  reg         twirl_en;
  reg         batch_start;
  reg [31:0]  seed;
  reg [2:0]   rdo_lane;
  reg         rdo_en;

  always @(posedge clk) begin
    rst_n <= rst_n_next;
    row_data <= row_data_next;
    row_valid <= row_valid_next;
    row_group <= row_group_next;
    boundary <= boundary_next;
    twirl_en <= twirl_en_next;
    batch_start <= batch_start_next;
    seed <= seed_next;
    rdo_lane <= rdo_lane_next;
    rdo_en <= rdo_en_next;
  end

  // The top's rule: at every edge with boundary and twirl_en high, and no
  // clear, T is full. The rule is written on the design's own full flag.
  always @* begin
    if (boundary && twirl_en && rst_n && !batch_start)
      assume (u_gold.twirl_full);
  end

  // DESIGN AND MUTANT
  wire [127:0] gold_rdo;
  wire [127:0] mutant_rdo;

  pfp_tile u_gold (
    .clk         (clk),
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
    .rdo_data    (gold_rdo),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  pfp_tile_mutant u_mutant (
    .clk         (clk),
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
    .rdo_data    (mutant_rdo),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  // EQUAL AT THE OUTPUT
  // Both tiles start from one state, whatever it is, except that a group 14
  // write already made by the mutant at the falling edge may be pending.
  always @* begin
    assert (mutant_rdo == gold_rdo);
  end

  // INDUCTIVE INVARIANTS
  // Every register but the group 14 twirl of each lane is equal. That group
  // of the mutant loads at the falling edge, half a cycle before the design,
  // and holds the same bits from then on.
  wire write_14 = u_gold.twirl_write[14];

  wire tile_same = u_mutant.next_valid == u_gold.next_valid
                 && u_mutant.tail_tree_used == u_gold.tail_tree_used
                 && u_mutant.refill_active == u_gold.refill_active
                 && u_mutant.refill_group == u_gold.refill_group
                 && u_mutant.twirl_full == u_gold.twirl_full
                 && u_mutant.rdo_data == u_gold.rdo_data
                 && (!u_gold.twirl_full || !u_gold.refill_active);

  always @* begin
    if (first) begin
      assume (!clk);
      assume (tile_same);
    end else begin
      assert (tile_same);
    end
  end

  genvar lane;
  genvar group;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      wire lane_same = u_mutant.lane[lane].shot_lane.generator.state == u_gold.lane[lane].shot_lane.generator.state
                    && u_mutant.lane[lane].shot_lane.tail_base == u_gold.lane[lane].shot_lane.tail_base
                    && u_mutant.lane[lane].shot_lane.tail_tree == u_gold.lane[lane].shot_lane.tail_tree;
      wire twirl_14_same = (clk || !write_14)
                         ? u_mutant.lane[lane].shot_lane.refill[14].value == u_gold.lane[lane].shot_lane.refill[14].value
                         : u_mutant.lane[lane].shot_lane.refill[14].value == u_gold.lane[lane].shot_lane.twirl_bits;

      always @* begin
        if (first) begin
          assume (lane_same);
          assume (twirl_14_same);
        end else begin
          assert (lane_same);
          assert (twirl_14_same);
        end
      end

      for (group = 0; group < 32; group = group + 1) begin : groups
        wire next_same = u_mutant.lane[lane].shot_lane.next[group].value == u_gold.lane[lane].shot_lane.next[group].value;
        wire refill_same = u_mutant.lane[lane].shot_lane.refill[group].value == u_gold.lane[lane].shot_lane.refill[group].value;
        wire current_same;
        wire group_same = next_same && (group == 14 || refill_same) && current_same;

        if (group < 31) begin : with_current
          assign current_same = u_mutant.lane[lane].shot_lane.current[group].value == u_gold.lane[lane].shot_lane.current[group].value;
        end else begin : tail
          assign current_same = 1'b1;
        end

        always @* begin
          if (first)
            assume (group_same);
          else
            assert (group_same);
        end
      end
    end
  endgenerate

endmodule
