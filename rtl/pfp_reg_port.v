// Four-phase register port from clk_reg to clk_core.
module pfp_reg_port (
    input  wire        clk_reg,
    input  wire        rst_reg_async_n,
    input  wire        rst_reg_sync_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [13:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        clk_core,
    input  wire        rst_core_async_n,  // unused, the core side acts on the timed reset only
    input  wire        rst_core_sync_n,
    output reg         core_req,
    output reg         core_we,
    output reg  [13:0] core_addr,
    output reg  [31:0] core_wdata,
    input  wire        core_done,
    input  wire [31:0] core_rdata,
    output wire        reg_alive          // register reset seen on clk_core
);

    reg        host_req;
    reg        held_we;
    reg [13:0] held_addr;
    reg [31:0] held_wdata;
    reg        req_level;
    reg        ack_pending;
    reg [31:0] read_data;
    reg        busy;
    reg        orphaned;
    reg        ack_level;
    reg [31:0] core_read_data;
    wire       port_idle;
    wire       start;
    wire       answer;
    wire       ack_seen;
    wire       req_seen;
    wire       live;
    wire       accept;
    wire       finish;

    // REGISTER CLOCK SIDE

    // Pin capture
    always @(posedge clk_reg) begin
        host_req <= reg_req;
    end

    assign port_idle = !req_level & !ack_pending;

    // The host holds its request fields from the edge that shows reg_req, so
    // the held copy is settled one clk_reg cycle before req_level rises.
    always @(posedge clk_reg) begin
        if (port_idle) begin
            held_we <= reg_we;
            held_addr <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    // Request and acknowledge
    pfp_sync u_ack_sync (
        .clk (clk_reg),
        .d   (ack_level),
        .q   (ack_seen)
    );

    // A new request waits for the previous acknowledge to return to zero. The
    // asynchronous reset term blocks a request from the edge at which the pin
    // falls, and it reaches req_level alone, so it cannot split one decision.
    assign start = port_idle & host_req & !ack_seen & rst_reg_async_n;
    assign answer = req_level & ack_seen;

    always @(posedge clk_reg) begin
        if (!rst_reg_sync_n) begin
            req_level <= 1'b0;
            ack_pending <= 1'b0;
        end else begin
            if (start) begin
                req_level <= 1'b1;
            end else if (answer) begin
                req_level <= 1'b0;
            end

            if (answer) begin
                ack_pending <= 1'b1;
            end else if (!host_req) begin
                ack_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk_reg) begin
        if (answer) begin
            read_data <= core_read_data;
        end
    end

    assign reg_ack = ack_pending & rst_reg_async_n;
    assign reg_rdata = read_data;

    // CORE CLOCK SIDE

    // Like u_ack_sync, these have no reset, because after a reset of one side
    // the other side's handshake state must still be seen as it is.
    pfp_sync u_req_sync (
        .clk (clk_core),
        .d   (req_level),
        .q   (req_seen)
    );

    pfp_sync u_alive_sync (
        .clk (clk_core),
        .d   (rst_reg_async_n),
        .q   (reg_alive)
    );

    assign live = req_seen & reg_alive;
    assign accept = live & !busy & !ack_level & rst_core_sync_n;
    assign finish = busy & core_done;

    // A core reset keeps a served request answered, so a request still high
    // after the reset is never issued twice. An access cut by the reset is
    // issued again once the reset ends. The core reset clears no state that a
    // register access writes, so an acknowledge that reaches the host during
    // or after the reset never belongs to an undone access. A request dropped
    // by a register reset finishes without an answer.
    always @(posedge clk_core) begin
        if (!rst_core_sync_n) begin
            core_req <= 1'b0;
            busy <= 1'b0;
            orphaned <= 1'b0;
            ack_level <= live & (ack_level | finish & !orphaned);
        end else begin
            core_req <= accept;

            if (accept) begin
                busy <= 1'b1;
            end else if (core_done) begin
                busy <= 1'b0;
            end

            if (accept) begin
                orphaned <= 1'b0;
            end else if (busy & !live) begin
                orphaned <= 1'b1;
            end

            ack_level <= live & (ack_level | finish & !orphaned);
        end
    end

    // Request capture
    always @(posedge clk_core) begin
        if (accept) begin
            core_we <= held_we;
            core_addr <= held_addr;
            core_wdata <= held_wdata;
        end
    end

    // Read data return
    always @(posedge clk_core) begin
        if (finish) begin
            core_read_data <= core_rdata;
        end
    end

endmodule
