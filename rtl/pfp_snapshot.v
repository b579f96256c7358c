// Final frame snapshot, written on clk_core and read on clk_rd.
module pfp_snapshot (
    input  wire        clk_core,
    input  wire        rst_core_sync_n,
    input  wire        copy_we,
    input  wire [5:0]  copy_addr,
    input  wire [63:0] copy_x,
    input  wire [63:0] copy_z,
    input  wire        copy_done,
    output wire        snap_full,

    input  wire        clk_rd,
    input  wire        rst_rd_async_n,
    input  wire        rst_rd_sync_n,
    input  wire        rst_core_rd_async_n,  // core reset on clk_rd
    input  wire        rst_core_rd_sync_n,
    input  wire        snap_rd_en,
    input  wire [5:0]  snap_addr,
    input  wire        snap_release,
    output wire        snap_rd_valid,
    output wire [63:0] snap_x,
    output wire [63:0] snap_z,
    output wire        snap_avail
);

    reg         full;
    reg         release_level;
    reg         available;
    reg         read_issue;
    reg         read_return;
    reg         read_valid;
    reg [5:0]   read_addr;
    reg [63:0]  x_out;
    reg [63:0]  z_out;
    wire        release_seen;
    wire        full_seen;
    wire        take_release;
    wire        take_read;
    wire [63:0] x_data;
    wire [63:0] z_data;

    // FLAG CROSSINGS

    // Neither synchronizer is reset, so each side keeps seeing the other's
    // flag through a reset of its own domain.
    pfp_sync u_release_sync (
        .clk (clk_core),
        .d   (release_level),
        .q   (release_seen)
    );

    pfp_sync u_full_sync (
        .clk (clk_rd),
        .d   (full),
        .q   (full_seen)
    );

    // CORE CLOCK SIDE

    // Full flag
    always @(posedge clk_core) begin
        if (!rst_core_sync_n) begin
            full <= 1'b0;
        end else if (copy_done) begin
            full <= 1'b1;
        end else if (release_seen) begin
            full <= 1'b0;
        end
    end

    // The next copy waits until the release level is back at zero, so a late
    // release can never clear the flag of the next snapshot.
    assign snap_full = full | release_seen;

    // READ CLOCK SIDE

    // The core reset has its own synchronizer on clk_rd, so the port stops
    // taking reads and releases as soon as rst_core_n falls. Without it the
    // port would go on for the six clk_rd edges that the cleared full flag
    // takes to cross.
    assign snap_avail = available & rst_rd_async_n & rst_core_rd_async_n;
    assign take_release = snap_release & snap_avail;
    assign take_read = snap_rd_en & snap_avail;

    // Release handshake
    // The level is not reset with clk_rd, so a release once taken always
    // completes. It falls only after the core side has dropped the full flag.
    always @(posedge clk_rd) begin
        release_level <= take_release | release_level & full_seen;
    end

    // Snapshot available
    always @(posedge clk_rd) begin
        available <= rst_rd_sync_n & rst_core_rd_sync_n & full_seen & !release_level & !take_release;
    end

    // Read pipeline
    always @(posedge clk_rd) begin
        read_addr <= snap_addr;
    end

    always @(posedge clk_rd) begin
        if (!rst_rd_sync_n) begin
            read_issue <= 1'b0;
            read_return <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_issue <= take_read;
            read_return <= read_issue;
            read_valid <= read_return;
        end
    end

    always @(posedge clk_rd) begin
        if (read_return) begin
            x_out <= x_data;
            z_out <= z_data;
        end
    end

    assign snap_rd_valid = read_valid & rst_rd_async_n;
    assign snap_x = x_out;
    assign snap_z = z_out;

    // MACROS
    pfp_snapshot_bank u_bank_x (
        .clk_write    (clk_core),
        .write_enable (copy_we),
        .write_addr   (copy_addr),
        .write_data   (copy_x),
        .clk_read     (clk_rd),
        .read_enable  (read_issue),
        .read_addr    (read_addr),
        .read_data    (x_data)
    );

    pfp_snapshot_bank u_bank_z (
        .clk_write    (clk_core),
        .write_enable (copy_we),
        .write_addr   (copy_addr),
        .write_data   (copy_z),
        .clk_read     (clk_rd),
        .read_enable  (read_issue),
        .read_addr    (read_addr),
        .read_data    (z_data)
    );

endmodule
