// Top level of the Galaxite-PFP Pauli frame propagator.
`include "pfp_params.vh"

module pfp_top (
  input  wire         clk_core,
  input  wire         clk_rd,
  input  wire         clk_reg,
  input  wire         rst_core_n,
  input  wire         rst_rd_n,
  input  wire         rst_reg_n,

  // layer commands
  input  wire         cmd_valid,
  input  wire [31:0]  cmd_data,
  output wire         cmd_ready,

  // corrections
  output wire         corr_valid,
  output wire [255:0] corr_data,
  input  wire         corr_ready,

  // snapshot
  input  wire         snap_rd_en,
  input  wire [5:0]   snap_addr,
  input  wire         snap_release,
  output wire         snap_rd_valid,
  output wire [63:0]  snap_x,
  output wire [63:0]  snap_z,
  output wire         snap_avail,

  // register port
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [13:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  // test
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         clk_scan0,
  input  wire         clk_scan1,
  input  wire         clk_scan2,
  input  wire         clk_scan3,
  input  wire [38:0]  scan_in,
  output wire [38:0]  scan_out
);

  // Edges from the readout issue to the gather register (SRAM stage, head,
  // tap, tile output and gather). The correction FIFO needs one entry for
  // each edge of the credit loop (these five, the output register, the pop
  // and the credit count), so a stage added to this path adds an entry.
  localparam READ_DELAY = 5;
  localparam FIFO_DEPTH = READ_DELAY + 3;

  // CLOCKS

  // In the test modes every top flop runs on clk_scan0 and pair p on
  // clk_scan<p>.
  wire       clk_top;
  wire       clk_rd_top;
  wire       clk_reg_top;
  wire [3:0] clk_pair;

  pfp_clock_mux u_clock_mux_core (
    .clk_func  (clk_core),
    .clk_test  (clk_scan0),
    .test_mode (test_mode),
    .clk_out   (clk_top)
  );

  pfp_clock_mux u_clock_mux_rd (
    .clk_func  (clk_rd),
    .clk_test  (clk_scan0),
    .test_mode (test_mode),
    .clk_out   (clk_rd_top)
  );

  pfp_clock_mux u_clock_mux_reg (
    .clk_func  (clk_reg),
    .clk_test  (clk_scan0),
    .test_mode (test_mode),
    .clk_out   (clk_reg_top)
  );

  pfp_clock_mux u_clock_mux_pair0 (
    .clk_func  (clk_core),
    .clk_test  (clk_scan0),
    .test_mode (test_mode),
    .clk_out   (clk_pair[0])
  );

  pfp_clock_mux u_clock_mux_pair1 (
    .clk_func  (clk_core),
    .clk_test  (clk_scan1),
    .test_mode (test_mode),
    .clk_out   (clk_pair[1])
  );

  pfp_clock_mux u_clock_mux_pair2 (
    .clk_func  (clk_core),
    .clk_test  (clk_scan2),
    .test_mode (test_mode),
    .clk_out   (clk_pair[2])
  );

  pfp_clock_mux u_clock_mux_pair3 (
    .clk_func  (clk_core),
    .clk_test  (clk_scan3),
    .test_mode (test_mode),
    .clk_out   (clk_pair[3])
  );

  // RESETS

  wire rst_core_async_n;
  wire rst_core_sync_n;
  wire rst_rd_async_n;
  wire rst_rd_sync_n;
  wire rst_reg_async_n;
  wire rst_reg_sync_n;
  wire rst_core_rd_async_n;
  wire rst_core_rd_sync_n;

  pfp_reset_sync u_reset_sync_core (
    .clk         (clk_top),
    .rst_pin_n   (rst_core_n),
    .test_mode   (test_mode),
    .rst_async_n (rst_core_async_n),
    .rst_sync_n  (rst_core_sync_n)
  );

  pfp_reset_sync u_reset_sync_rd (
    .clk         (clk_rd_top),
    .rst_pin_n   (rst_rd_n),
    .test_mode   (test_mode),
    .rst_async_n (rst_rd_async_n),
    .rst_sync_n  (rst_rd_sync_n)
  );

  pfp_reset_sync u_reset_sync_core_rd (
    .clk         (clk_rd_top),
    .rst_pin_n   (rst_core_n),
    .test_mode   (test_mode),
    .rst_async_n (rst_core_rd_async_n),
    .rst_sync_n  (rst_core_rd_sync_n)
  );

  pfp_reset_sync u_reset_sync_reg (
    .clk         (clk_reg_top),
    .rst_pin_n   (rst_reg_n),
    .test_mode   (test_mode),
    .rst_async_n (rst_reg_async_n),
    .rst_sync_n  (rst_reg_sync_n)
  );

  // REGISTER PORT

  wire        core_req;
  wire        core_we;
  wire [13:0] core_addr;
  wire [31:0] core_wdata;
  wire        core_done;
  wire [31:0] core_rdata;
  wire        reg_alive;

  pfp_reg_port u_reg_port (
    .clk_reg          (clk_reg_top),
    .rst_reg_async_n  (rst_reg_async_n),
    .rst_reg_sync_n   (rst_reg_sync_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk_core         (clk_top),
    .rst_core_async_n (rst_core_async_n),
    .rst_core_sync_n  (rst_core_sync_n),
    .core_req         (core_req),
    .core_we          (core_we),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_done        (core_done),
    .core_rdata       (core_rdata),
    .reg_alive        (reg_alive)
  );

  // CONTROL AND STATUS REGISTERS

  wire         access_request;
  wire         access_write;
  wire [2:0]   access_bank;
  wire [7:0]   access_address;
  wire [1:0]   access_word;
  wire [127:0] access_write_data;
  wire         access_done;
  wire [31:0]  access_read_data;

  wire        batch_open;
  wire        layer_running;
  wire        copy_running;
  wire        snap_full;
  wire        error_unknown;
  wire        error_order;
  wire        layer_started;
  wire        batch_ended;
  wire [31:0] seed;

  pfp_csr u_csr (
    .clk               (clk_top),
    .rst_sync_n        (rst_core_sync_n),
    .reg_alive         (reg_alive),
    .core_req          (core_req),
    .core_we           (core_we),
    .core_addr         (core_addr),
    .core_wdata        (core_wdata),
    .core_done         (core_done),
    .core_rdata        (core_rdata),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_bank       (access_bank),
    .access_address    (access_address),
    .access_word       (access_word),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .batch_open        (batch_open),
    .layer_running     (layer_running),
    .copy_running      (copy_running),
    .snap_full         (snap_full),
    .error_unknown     (error_unknown),
    .error_order       (error_order),
    .layer_started     (layer_started),
    .batch_ended       (batch_ended),
    .seed              (seed)
  );

  // SEQUENCER

  wire       credit_return;
  wire       copy_done;
  wire       issue_boundary;
  wire       issue_twirl;
  wire       issue_batch_start;
  wire       issue_group_valid;
  wire [4:0] issue_group;
  wire [3:0] issue_layer;
  wire       issue_word_valid;
  wire       issue_word_copy;
  wire [1:0] issue_word_pair;
  wire [2:0] issue_word_lane;
  wire [5:0] issue_word_shot;

  pfp_sequencer #(
    .CREDITS (FIFO_DEPTH)
  ) u_sequencer (
    .clk               (clk_top),
    .rst_async_n       (rst_core_async_n),
    .rst_sync_n        (rst_core_sync_n),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_ready         (cmd_ready),
    .credit_return     (credit_return),
    .snap_full         (snap_full),
    .copy_done         (copy_done),
    .issue_boundary    (issue_boundary),
    .issue_twirl       (issue_twirl),
    .issue_batch_start (issue_batch_start),
    .issue_group_valid (issue_group_valid),
    .issue_group       (issue_group),
    .issue_layer       (issue_layer),
    .issue_word_valid  (issue_word_valid),
    .issue_word_copy   (issue_word_copy),
    .issue_word_pair   (issue_word_pair),
    .issue_word_lane   (issue_word_lane),
    .issue_word_shot   (issue_word_shot),
    .batch_open        (batch_open),
    .layer_running     (layer_running),
    .copy_running      (copy_running),
    .error_unknown     (error_unknown),
    .error_order       (error_order),
    .layer_started     (layer_started),
    .batch_ended       (batch_ended)
  );

  // TABLEAU STORE

  wire [511:0] slot_rows;

  pfp_tableau_store u_tableau_store (
    .clk               (clk_top),
    .rst_sync_n        (rst_core_sync_n),
    .group_valid       (issue_group_valid),
    .group_index       (issue_group),
    .group_layer       (issue_layer),
    .slot_rows         (slot_rows),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_bank       (access_bank),
    .access_address    (access_address),
    .access_word       (access_word),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  // HEAD REGISTER

  wire [511:0] head_rows;
  wire         head_row_valid;
  wire [4:0]   head_row_group;
  wire         head_boundary;
  wire         head_twirl;
  wire         head_batch_start;
  wire [31:0]  head_seed;
  wire [3:0]   head_readout_enable;
  wire [2:0]   head_readout_lane;

  pfp_head u_head (
    .clk                 (clk_top),
    .rst_sync_n          (rst_core_sync_n),
    .scan_en             (scan_en),
    .issue_boundary      (issue_boundary),
    .issue_twirl         (issue_twirl),
    .issue_batch_start   (issue_batch_start),
    .issue_group_valid   (issue_group_valid),
    .issue_group         (issue_group),
    .issue_word_valid    (issue_word_valid),
    .issue_word_pair     (issue_word_pair),
    .issue_word_lane     (issue_word_lane),
    .seed                (seed),
    .slot_rows           (slot_rows),
    .head_rows           (head_rows),
    .head_row_valid      (head_row_valid),
    .head_row_group      (head_row_group),
    .head_boundary       (head_boundary),
    .head_twirl          (head_twirl),
    .head_batch_start    (head_batch_start),
    .head_seed           (head_seed),
    .head_readout_enable (head_readout_enable),
    .head_readout_lane   (head_readout_lane)
  );

  // TAP REGISTERS

  wire [2047:0] pair_row_data;
  wire [3:0]    pair_row_valid;
  wire [19:0]   pair_row_group;
  wire [3:0]    pair_boundary;
  wire [3:0]    pair_twirl_en;
  wire [3:0]    pair_batch_start;
  wire [127:0]  pair_seed;
  wire [3:0]    pair_readout_enable;
  wire [11:0]   pair_readout_lane;
  wire [3:0]    pair_rst_n;

  pfp_tap u_tap0 (
    .clk                 (clk_top),
    .rst_sync_n          (rst_core_sync_n),
    .scan_en             (scan_en),
    .head_rows           (head_rows),
    .head_row_valid      (head_row_valid),
    .head_row_group      (head_row_group),
    .head_boundary       (head_boundary),
    .head_twirl          (head_twirl),
    .head_batch_start    (head_batch_start),
    .head_seed           (head_seed),
    .head_readout_enable (head_readout_enable[0]),
    .head_readout_lane   (head_readout_lane),
    .tile_row_data       (pair_row_data[511:0]),
    .tile_row_valid      (pair_row_valid[0]),
    .tile_row_group      (pair_row_group[4:0]),
    .tile_boundary       (pair_boundary[0]),
    .tile_twirl_en       (pair_twirl_en[0]),
    .tile_batch_start    (pair_batch_start[0]),
    .tile_seed           (pair_seed[31:0]),
    .tile_readout_enable (pair_readout_enable[0]),
    .tile_readout_lane   (pair_readout_lane[2:0]),
    .tile_rst_n          (pair_rst_n[0])
  );

  pfp_tap u_tap1 (
    .clk                 (clk_top),
    .rst_sync_n          (rst_core_sync_n),
    .scan_en             (scan_en),
    .head_rows           (head_rows),
    .head_row_valid      (head_row_valid),
    .head_row_group      (head_row_group),
    .head_boundary       (head_boundary),
    .head_twirl          (head_twirl),
    .head_batch_start    (head_batch_start),
    .head_seed           (head_seed),
    .head_readout_enable (head_readout_enable[1]),
    .head_readout_lane   (head_readout_lane),
    .tile_row_data       (pair_row_data[1023:512]),
    .tile_row_valid      (pair_row_valid[1]),
    .tile_row_group      (pair_row_group[9:5]),
    .tile_boundary       (pair_boundary[1]),
    .tile_twirl_en       (pair_twirl_en[1]),
    .tile_batch_start    (pair_batch_start[1]),
    .tile_seed           (pair_seed[63:32]),
    .tile_readout_enable (pair_readout_enable[1]),
    .tile_readout_lane   (pair_readout_lane[5:3]),
    .tile_rst_n          (pair_rst_n[1])
  );

  pfp_tap u_tap2 (
    .clk                 (clk_top),
    .rst_sync_n          (rst_core_sync_n),
    .scan_en             (scan_en),
    .head_rows           (head_rows),
    .head_row_valid      (head_row_valid),
    .head_row_group      (head_row_group),
    .head_boundary       (head_boundary),
    .head_twirl          (head_twirl),
    .head_batch_start    (head_batch_start),
    .head_seed           (head_seed),
    .head_readout_enable (head_readout_enable[2]),
    .head_readout_lane   (head_readout_lane),
    .tile_row_data       (pair_row_data[1535:1024]),
    .tile_row_valid      (pair_row_valid[2]),
    .tile_row_group      (pair_row_group[14:10]),
    .tile_boundary       (pair_boundary[2]),
    .tile_twirl_en       (pair_twirl_en[2]),
    .tile_batch_start    (pair_batch_start[2]),
    .tile_seed           (pair_seed[95:64]),
    .tile_readout_enable (pair_readout_enable[2]),
    .tile_readout_lane   (pair_readout_lane[8:6]),
    .tile_rst_n          (pair_rst_n[2])
  );

  pfp_tap u_tap3 (
    .clk                 (clk_top),
    .rst_sync_n          (rst_core_sync_n),
    .scan_en             (scan_en),
    .head_rows           (head_rows),
    .head_row_valid      (head_row_valid),
    .head_row_group      (head_row_group),
    .head_boundary       (head_boundary),
    .head_twirl          (head_twirl),
    .head_batch_start    (head_batch_start),
    .head_seed           (head_seed),
    .head_readout_enable (head_readout_enable[3]),
    .head_readout_lane   (head_readout_lane),
    .tile_row_data       (pair_row_data[2047:1536]),
    .tile_row_valid      (pair_row_valid[3]),
    .tile_row_group      (pair_row_group[19:15]),
    .tile_boundary       (pair_boundary[3]),
    .tile_twirl_en       (pair_twirl_en[3]),
    .tile_batch_start    (pair_batch_start[3]),
    .tile_seed           (pair_seed[127:96]),
    .tile_readout_enable (pair_readout_enable[3]),
    .tile_readout_lane   (pair_readout_lane[11:9]),
    .tile_rst_n          (pair_rst_n[3])
  );

  // TILE CHAIN HEADS

  // Each tile chain starts in a top flop on its pair's clock. Without it the
  // scan clocks of pairs 1 to 3 reach no top register, so the tester's timing
  // at scan_in counts from the clock port and the tiles, a full tree and
  // their own insertion delay later, missed hold in shift by about 1 ns.
  reg [31:0] tile_scan_in;

  always @(posedge clk_pair[0]) begin
    tile_scan_in[7:0] <= scan_in[7:0];
  end

  always @(posedge clk_pair[1]) begin
    tile_scan_in[15:8] <= scan_in[15:8];
  end

  always @(posedge clk_pair[2]) begin
    tile_scan_in[23:16] <= scan_in[23:16];
  end

  always @(posedge clk_pair[3]) begin
    tile_scan_in[31:24] <= scan_in[31:24];
  end

  // SHOT TILES

  // Tile t is pair t/2, left column (even shots) when t is even.
  wire [1023:0] readout_data;

  pfp_tile u_tile0 (
    .clk         (clk_pair[0]),
    .rst_n       (pair_rst_n[0]),
    .row_data    (pair_row_data[511:0]),
    .row_valid   (pair_row_valid[0]),
    .row_group   (pair_row_group[4:0]),
    .boundary    (pair_boundary[0]),
    .twirl_en    (pair_twirl_en[0]),
    .batch_start (pair_batch_start[0]),
    .seed        (pair_seed[31:0]),
    .tile_id     (3'd0),
    .rdo_lane    (pair_readout_lane[2:0]),
    .rdo_en      (pair_readout_enable[0]),
    .rdo_data    (readout_data[127:0]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  pfp_tile u_tile1 (
    .clk         (clk_pair[0]),
    .rst_n       (pair_rst_n[0]),
    .row_data    (pair_row_data[511:0]),
    .row_valid   (pair_row_valid[0]),
    .row_group   (pair_row_group[4:0]),
    .boundary    (pair_boundary[0]),
    .twirl_en    (pair_twirl_en[0]),
    .batch_start (pair_batch_start[0]),
    .seed        (pair_seed[31:0]),
    .tile_id     (3'd1),
    .rdo_lane    (pair_readout_lane[2:0]),
    .rdo_en      (pair_readout_enable[0]),
    .rdo_data    (readout_data[255:128]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  pfp_tile u_tile2 (
    .clk         (clk_pair[1]),
    .rst_n       (pair_rst_n[1]),
    .row_data    (pair_row_data[1023:512]),
    .row_valid   (pair_row_valid[1]),
    .row_group   (pair_row_group[9:5]),
    .boundary    (pair_boundary[1]),
    .twirl_en    (pair_twirl_en[1]),
    .batch_start (pair_batch_start[1]),
    .seed        (pair_seed[63:32]),
    .tile_id     (3'd2),
    .rdo_lane    (pair_readout_lane[5:3]),
    .rdo_en      (pair_readout_enable[1]),
    .rdo_data    (readout_data[383:256]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  pfp_tile u_tile3 (
    .clk         (clk_pair[1]),
    .rst_n       (pair_rst_n[1]),
    .row_data    (pair_row_data[1023:512]),
    .row_valid   (pair_row_valid[1]),
    .row_group   (pair_row_group[9:5]),
    .boundary    (pair_boundary[1]),
    .twirl_en    (pair_twirl_en[1]),
    .batch_start (pair_batch_start[1]),
    .seed        (pair_seed[63:32]),
    .tile_id     (3'd3),
    .rdo_lane    (pair_readout_lane[5:3]),
    .rdo_en      (pair_readout_enable[1]),
    .rdo_data    (readout_data[511:384]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  pfp_tile u_tile4 (
    .clk         (clk_pair[2]),
    .rst_n       (pair_rst_n[2]),
    .row_data    (pair_row_data[1535:1024]),
    .row_valid   (pair_row_valid[2]),
    .row_group   (pair_row_group[14:10]),
    .boundary    (pair_boundary[2]),
    .twirl_en    (pair_twirl_en[2]),
    .batch_start (pair_batch_start[2]),
    .seed        (pair_seed[95:64]),
    .tile_id     (3'd4),
    .rdo_lane    (pair_readout_lane[8:6]),
    .rdo_en      (pair_readout_enable[2]),
    .rdo_data    (readout_data[639:512]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  pfp_tile u_tile5 (
    .clk         (clk_pair[2]),
    .rst_n       (pair_rst_n[2]),
    .row_data    (pair_row_data[1535:1024]),
    .row_valid   (pair_row_valid[2]),
    .row_group   (pair_row_group[14:10]),
    .boundary    (pair_boundary[2]),
    .twirl_en    (pair_twirl_en[2]),
    .batch_start (pair_batch_start[2]),
    .seed        (pair_seed[95:64]),
    .tile_id     (3'd5),
    .rdo_lane    (pair_readout_lane[8:6]),
    .rdo_en      (pair_readout_enable[2]),
    .rdo_data    (readout_data[767:640]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  pfp_tile u_tile6 (
    .clk         (clk_pair[3]),
    .rst_n       (pair_rst_n[3]),
    .row_data    (pair_row_data[2047:1536]),
    .row_valid   (pair_row_valid[3]),
    .row_group   (pair_row_group[19:15]),
    .boundary    (pair_boundary[3]),
    .twirl_en    (pair_twirl_en[3]),
    .batch_start (pair_batch_start[3]),
    .seed        (pair_seed[127:96]),
    .tile_id     (3'd6),
    .rdo_lane    (pair_readout_lane[11:9]),
    .rdo_en      (pair_readout_enable[3]),
    .rdo_data    (readout_data[895:768]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  pfp_tile u_tile7 (
    .clk         (clk_pair[3]),
    .rst_n       (pair_rst_n[3]),
    .row_data    (pair_row_data[2047:1536]),
    .row_valid   (pair_row_valid[3]),
    .row_group   (pair_row_group[19:15]),
    .boundary    (pair_boundary[3]),
    .twirl_en    (pair_twirl_en[3]),
    .batch_start (pair_batch_start[3]),
    .seed        (pair_seed[127:96]),
    .tile_id     (3'd7),
    .rdo_lane    (pair_readout_lane[11:9]),
    .rdo_en      (pair_readout_enable[3]),
    .rdo_data    (readout_data[1023:896]),
    .scan_en     (scan_en),
    .scan_in     (tile_scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // PULSE MERGE

  wire          copy_we;
  wire [5:0]    copy_addr;
  wire [63:0]   copy_x;
  wire [63:0]   copy_z;

  pfp_pulse_merge #(
    .READ_DELAY (READ_DELAY),
    .DEPTH      (FIFO_DEPTH)
  ) u_pulse_merge (
    .clk              (clk_top),
    .rst_async_n      (rst_core_async_n),
    .rst_sync_n       (rst_core_sync_n),
    .scan_en          (scan_en),
    .issue_word_valid (issue_word_valid),
    .issue_word_copy  (issue_word_copy),
    .issue_word_shot  (issue_word_shot),
    .readout_data     (readout_data),
    .corr_valid       (corr_valid),
    .corr_data        (corr_data),
    .corr_ready       (corr_ready),
    .credit_return    (credit_return),
    .copy_we          (copy_we),
    .copy_addr        (copy_addr),
    .copy_x           (copy_x),
    .copy_z           (copy_z),
    .copy_done        (copy_done)
  );

  // SNAPSHOT

  pfp_snapshot u_snapshot (
    .clk_core            (clk_top),
    .rst_core_sync_n     (rst_core_sync_n),
    .copy_we             (copy_we),
    .copy_addr           (copy_addr),
    .copy_x              (copy_x),
    .copy_z              (copy_z),
    .copy_done           (copy_done),
    .snap_full           (snap_full),
    .clk_rd              (clk_rd_top),
    .rst_rd_async_n      (rst_rd_async_n),
    .rst_rd_sync_n       (rst_rd_sync_n),
    .rst_core_rd_async_n (rst_core_rd_async_n),
    .rst_core_rd_sync_n  (rst_core_rd_sync_n),
    .snap_rd_en          (snap_rd_en),
    .snap_addr           (snap_addr),
    .snap_release        (snap_release),
    .snap_rd_valid       (snap_rd_valid),
    .snap_x              (snap_x),
    .snap_z              (snap_z),
    .snap_avail          (snap_avail)
  );

  // TOP SCAN CHAINS

  // Stitched at scan insertion.
  assign scan_out[38:32] = 7'd0;

endmodule
