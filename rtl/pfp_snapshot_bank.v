// One 64x64 two-clock snapshot macro.
module pfp_snapshot_bank (
    input  wire        clk_write,
    input  wire        write_enable,
    input  wire [5:0]  write_addr,
    input  wire [63:0] write_data,
    input  wire        clk_read,
    input  wire        read_enable,
    input  wire [5:0]  read_addr,
    output wire [63:0] read_data
);

    // Whole words only
    fakeregfile_64x64 u_macro (
        .wclk      (clk_write),
        .wen_in    (write_enable),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk_read),
        .ren_in    (read_enable),
        .raddr_in  (read_addr),
        .rdata_out (read_data)
    );

endmodule
