// Simulation model of the 64x64 two-clock snapshot macro.
module fakeregfile_64x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:63];
    integer    index;

    // Write port
    // Masked bits replace the stored bits. An unknown enable or address fills
    // the whole array with X.
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end else if (wen_in !== 1'b0) begin
            for (index = 0; index < 64; index = index + 1) begin
                memory[index] <= {64{1'bx}};
            end
        end
    end

    // Read port
    // The read data hold while ren_in is low.
    always @(posedge rclk) begin
        if (ren_in === 1'b1) begin
            rdata_out <= memory[raddr_in];
        end else if (ren_in !== 1'b0) begin
            rdata_out <= {64{1'bx}};
        end
    end

endmodule
