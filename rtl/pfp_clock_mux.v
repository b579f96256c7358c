// Clock select between the functional and the scan clock.
module pfp_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire test_mode,
    output wire clk_out
);

    // test_mode is static in every mode, so the select needs no glitch guard
    assign clk_out = test_mode ? clk_test : clk_func;

endmodule
