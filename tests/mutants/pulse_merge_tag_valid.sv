// Pulse merge as written against the mutant whose word tags are not reset.
module pulse_merge_tag_valid (
  input wire          clk,
  input wire          rst_async_n,
  input wire          sync_next,
  input wire          word_valid_next,
  input wire          word_copy_next,
  input wire [5:0]    word_shot_next,
  input wire [1023:0] readout_data,
  input wire          corr_ready
);

  // TIMED RESET AND ISSUE STAGE
  // rst_sync_n is the last flop of the core reset synchronizer. A pin held
  // for the specification's eight edges keeps it low for ten, and eight are
  // assumed here. The word tags come from flops of the sequencer that this
  // reset clears, and are free otherwise. rst_async_n is free.
  reg       rst_sync_n = 1'b0;
  reg [3:0] low_run = 4'd0;  // edges in a row that sampled rst_sync_n low
  reg       started = 1'b0;
  reg       issue_word_valid = 1'b0;
  reg       issue_word_copy = 1'b0;
  reg [5:0] issue_word_shot = 6'd0;
  reg [2:0] pushes = 3'd0;   // gold pushes since the reset, up to the six entries

  always @(posedge clk) begin
    rst_sync_n <= sync_next;
    low_run <= rst_sync_n ? 4'd0 : (low_run == 4'd15 ? 4'd15 : low_run + 4'd1);
    if (low_run >= 4'd5 && !rst_sync_n)
      started <= 1'b1;

    issue_word_valid <= rst_sync_n & word_valid_next;
    issue_word_copy <= rst_sync_n & word_copy_next;
    issue_word_shot <= rst_sync_n ? word_shot_next : 6'd0;

    if (!rst_sync_n)
      pushes <= 3'd0;
    else if (u_gold.push && pushes != 3'd6)
      pushes <= pushes + 3'd1;
  end

  always @* begin
    if (!rst_sync_n && low_run < 4'd7)
      assume (!sync_next);
  end

  // DESIGN AND MUTANT
  wire         gold_corr_valid;
  wire [255:0] gold_corr_data;
  wire         gold_credit;
  wire         gold_copy_we;
  wire [5:0]   gold_copy_addr;
  wire [63:0]  gold_copy_x;
  wire [63:0]  gold_copy_z;
  wire         gold_copy_done;
  wire         mutant_corr_valid;
  wire [255:0] mutant_corr_data;
  wire         mutant_credit;
  wire         mutant_copy_we;
  wire [5:0]   mutant_copy_addr;
  wire [63:0]  mutant_copy_x;
  wire [63:0]  mutant_copy_z;
  wire         mutant_copy_done;

  pfp_pulse_merge u_gold (
    .clk              (clk),
    .rst_async_n      (rst_async_n),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (1'b0),
    .issue_word_valid (issue_word_valid),
    .issue_word_copy  (issue_word_copy),
    .issue_word_shot  (issue_word_shot),
    .readout_data     (readout_data),
    .corr_valid       (gold_corr_valid),
    .corr_data        (gold_corr_data),
    .corr_ready       (corr_ready),
    .credit_return    (gold_credit),
    .copy_we          (gold_copy_we),
    .copy_addr        (gold_copy_addr),
    .copy_x           (gold_copy_x),
    .copy_z           (gold_copy_z),
    .copy_done        (gold_copy_done)
  );

  pfp_pulse_merge_mutant u_mutant (
    .clk              (clk),
    .rst_async_n      (rst_async_n),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (1'b0),
    .issue_word_valid (issue_word_valid),
    .issue_word_copy  (issue_word_copy),
    .issue_word_shot  (issue_word_shot),
    .readout_data     (readout_data),
    .corr_valid       (mutant_corr_valid),
    .corr_data        (mutant_corr_data),
    .corr_ready       (corr_ready),
    .credit_return    (mutant_credit),
    .copy_we          (mutant_copy_we),
    .copy_addr        (mutant_copy_addr),
    .copy_x           (mutant_copy_x),
    .copy_z           (mutant_copy_z),
    .copy_done        (mutant_copy_done)
  );

  // EQUAL AT THE OUTPUTS
  // Outputs count once the power-up reset has cleared the tags. corr_data is
  // defined only with corr_valid, and the copy port only with copy_we.
  always @* begin
    if (started) begin
      assert (mutant_corr_valid == gold_corr_valid);
      if (gold_corr_valid)
        assert (mutant_corr_data == gold_corr_data);
      assert (mutant_credit == gold_credit);
      assert (mutant_copy_we == gold_copy_we);
      if (gold_copy_we) begin
        assert (mutant_copy_addr == gold_copy_addr);
        assert (mutant_copy_x == gold_copy_x);
        assert (mutant_copy_z == gold_copy_z);
      end
      assert (mutant_copy_done == gold_copy_done);
    end
  end

  // INDUCTIVE INVARIANTS
  // The tags differ only in the first six edges of a reset. Every other
  // register is reset, or is loaded outside a reset only from state that is
  // already equal. A FIFO entry below the push count has been written since
  // the reset.
  wire calm = started && (low_run == 4'd0 || low_run >= 4'd6);
  wire equal_tags = u_mutant.tag_valid == u_gold.tag_valid;
  wire [4:0] drained = (low_run >= 4'd6) ? 5'b11111 : (5'd1 << (low_run - 4'd1)) - 5'd1;

  always @* begin
    assert (!rst_sync_n || low_run == 4'd0 || low_run >= 4'd8);
    assert (started || (!rst_sync_n && low_run < 4'd6));

    if (calm)
      assert (equal_tags);
    if (low_run != 4'd0) begin
      assert (!issue_word_valid && !issue_word_copy && u_gold.tag_valid == 5'd0);
      assert ((u_mutant.tag_valid & drained) == 5'd0);
    end

    if (started) begin
      assert (u_mutant.tag_copy == u_gold.tag_copy);
      assert (u_mutant.tag_shot == u_gold.tag_shot);
      assert (u_mutant.write_pointer == u_gold.write_pointer);
      assert (u_mutant.read_pointer == u_gold.read_pointer);
      assert (u_mutant.stored == u_gold.stored);
      assert (u_mutant.show_b == u_gold.show_b);
      assert (u_mutant.valid_a == u_gold.valid_a);
      assert (u_mutant.valid_b == u_gold.valid_b);
      assert (u_mutant.copy_done == u_gold.copy_done);
      assert (u_gold.read_pointer <= 4'd5);
      assert (u_gold.write_pointer <= 4'd5);
      if (pushes != 3'd6) begin
        assert (u_gold.write_pointer == {1'b0, pushes});
        assert (u_gold.stored <= {1'b0, pushes});
        assert (u_gold.read_pointer + u_gold.stored == {1'b0, pushes});
      end
      if (low_run != 4'd0)
        assert (pushes == 3'd0 && !u_gold.valid_a && !u_gold.valid_b);
    end

    if (calm && u_gold.tag_valid[5]) begin
      assert (u_mutant.gather_even == u_gold.gather_even);
      assert (u_mutant.gather_odd == u_gold.gather_odd);
    end
    if (calm && u_gold.valid_a)
      assert (u_mutant.data_a == u_gold.data_a);
    if (calm && u_gold.valid_b)
      assert (u_mutant.data_b == u_gold.data_b);
  end

  genvar entry;
  generate
    for (entry = 0; entry < 6; entry = entry + 1) begin : entries
      always @* begin
        if (calm && pushes > entry)
          assert (u_mutant.gen_entry[entry].data == u_gold.gen_entry[entry].data);
      end
    end
  endgenerate

endmodule
