// Sequencer as written against the mutant that starts a layer or batch end without waiting for the row groups.
module sequencer_groups_idle (
  input wire        clk,
  input wire        rst_async_n,
  input wire        rst_sync_n,
  input wire        cmd_valid,
  input wire [31:0] cmd_data,
  input wire        credit_return,
  input wire        snap_full,
  input wire        copy_done
);

  // POWER-UP RESET
  // rst_sync_n is low at the first edge and free after it, as are the other
  // reset, the command port and the returns from the pulse merge and the
  // snapshot.
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started)
      assume (!rst_sync_n);
  end

  // DESIGN AND MUTANT
  wire        gold_cmd_ready;
  wire        gold_boundary;
  wire        gold_twirl;
  wire        gold_batch_start;
  wire        gold_group_valid;
  wire [4:0]  gold_group;
  wire [3:0]  gold_layer;
  wire        gold_word_valid;
  wire        gold_word_copy;
  wire [1:0]  gold_word_pair;
  wire [2:0]  gold_word_lane;
  wire [5:0]  gold_word_shot;
  wire        gold_batch_open;
  wire        gold_layer_running;
  wire        gold_copy_running;
  wire        gold_error_unknown;
  wire        gold_error_order;
  wire        gold_layer_started;
  wire        gold_batch_ended;
  wire        mutant_cmd_ready;
  wire        mutant_boundary;
  wire        mutant_twirl;
  wire        mutant_batch_start;
  wire        mutant_group_valid;
  wire [4:0]  mutant_group;
  wire [3:0]  mutant_layer;
  wire        mutant_word_valid;
  wire        mutant_word_copy;
  wire [1:0]  mutant_word_pair;
  wire [2:0]  mutant_word_lane;
  wire [5:0]  mutant_word_shot;
  wire        mutant_batch_open;
  wire        mutant_layer_running;
  wire        mutant_copy_running;
  wire        mutant_error_unknown;
  wire        mutant_error_order;
  wire        mutant_layer_started;
  wire        mutant_batch_ended;

  pfp_sequencer #(
    .CREDITS (8)
  ) u_gold (
    .clk               (clk),
    .rst_async_n       (rst_async_n),
    .rst_sync_n        (rst_sync_n),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (gold_cmd_ready),
    .credit_return     (credit_return),
    .snap_full         (snap_full),
    .copy_done         (copy_done),
    .issue_boundary    (gold_boundary),
    .issue_twirl       (gold_twirl),
    .issue_batch_start (gold_batch_start),
    .issue_group_valid (gold_group_valid),
    .issue_group       (gold_group),
    .issue_layer       (gold_layer),
    .issue_word_valid  (gold_word_valid),
    .issue_word_copy   (gold_word_copy),
    .issue_word_pair   (gold_word_pair),
    .issue_word_lane   (gold_word_lane),
    .issue_word_shot   (gold_word_shot),
    .batch_open        (gold_batch_open),
    .layer_running     (gold_layer_running),
    .copy_running      (gold_copy_running),
    .error_unknown     (gold_error_unknown),
    .error_order       (gold_error_order),
    .layer_started     (gold_layer_started),
    .batch_ended       (gold_batch_ended)
  );

  pfp_sequencer_mutant #(
    .CREDITS (8)
  ) u_mutant (
    .clk               (clk),
    .rst_async_n       (rst_async_n),
    .rst_sync_n        (rst_sync_n),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (mutant_cmd_ready),
    .credit_return     (credit_return),
    .snap_full         (snap_full),
    .copy_done         (copy_done),
    .issue_boundary    (mutant_boundary),
    .issue_twirl       (mutant_twirl),
    .issue_batch_start (mutant_batch_start),
    .issue_group_valid (mutant_group_valid),
    .issue_group       (mutant_group),
    .issue_layer       (mutant_layer),
    .issue_word_valid  (mutant_word_valid),
    .issue_word_copy   (mutant_word_copy),
    .issue_word_pair   (mutant_word_pair),
    .issue_word_lane   (mutant_word_lane),
    .issue_word_shot   (mutant_word_shot),
    .batch_open        (mutant_batch_open),
    .layer_running     (mutant_layer_running),
    .copy_running      (mutant_copy_running),
    .error_unknown     (mutant_error_unknown),
    .error_order       (mutant_error_order),
    .layer_started     (mutant_layer_started),
    .batch_ended       (mutant_batch_ended)
  );

  // EQUAL AT THE OUTPUTS
  // Every output counts in every cycle from the first reset edge, valid or not.
  always @* begin
    if (started) begin
      assert (mutant_cmd_ready == gold_cmd_ready);
      assert (mutant_boundary == gold_boundary);
      assert (mutant_twirl == gold_twirl);
      assert (mutant_batch_start == gold_batch_start);
      assert (mutant_group_valid == gold_group_valid);
      assert (mutant_group == gold_group);
      assert (mutant_layer == gold_layer);
      assert (mutant_word_valid == gold_word_valid);
      assert (mutant_word_copy == gold_word_copy);
      assert (mutant_word_pair == gold_word_pair);
      assert (mutant_word_lane == gold_word_lane);
      assert (mutant_word_shot == gold_word_shot);
      assert (mutant_batch_open == gold_batch_open);
      assert (mutant_layer_running == gold_layer_running);
      assert (mutant_copy_running == gold_copy_running);
      assert (mutant_error_unknown == gold_error_unknown);
      assert (mutant_error_order == gold_error_order);
      assert (mutant_layer_started == gold_layer_started);
      assert (mutant_batch_ended == gold_batch_ended);
    end
  end

  // GROUP COUNT AT A START
  // A LAYER or BATCH_END (actions 1 and 2) is made ready only with no
  // command pending and the count at 29 or later, two edges ahead of its
  // start. It is pending from the next edge, with the count at 31 or stopped,
  // and nothing else starts the groups before it does.
  wire ready_start = u_gold.ready & (u_gold.ready_action == 3'd1 || u_gold.ready_action == 3'd2);
  wire pending_start = u_gold.command_pending & (u_gold.command_action == 3'd1 || u_gold.command_action == 3'd2);

  always @* begin
    if (started) begin
      assert (!(u_gold.ready && u_gold.command_pending));
      if (ready_start)
        assert (!u_gold.issue_group_valid || u_gold.issue_group >= 5'd30);
      if (pending_start)
        assert (u_gold.groups_idle);
    end
  end

endmodule
