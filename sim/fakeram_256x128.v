// Simulation model of the 256x128 single-port tableau macro.
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] memory [0:255];
    integer     index;

    // Read first, and a write replaces the word. The read data hold while
    // ce_in is low. An unknown enable or address fills the whole array with
    // X, so that the testbench sees the fault.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if (we_in === 1'b1 && ^addr_in !== 1'bx) begin
                memory[addr_in] <= wd_in;
            end else if (we_in !== 1'b0) begin
                for (index = 0; index < 256; index = index + 1) begin
                    memory[index] <= {128{1'bx}};
                end
            end

            rd_out <= memory[addr_in];
        end else if (ce_in !== 1'b0) begin
            for (index = 0; index < 256; index = index + 1) begin
                memory[index] <= {128{1'bx}};
            end

            rd_out <= {128{1'bx}};
        end
    end

endmodule
