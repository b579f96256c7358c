// Reset synchronizer for one clock domain.
module pfp_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_async_n,
    output wire rst_sync_n
);

    // ASYNCHRONOUS ASSERTION

    // The cells only have QN, so the first stage is reset and the second is set.
    // The pin low drives both outputs to the asserted state at once, and after
    // the pin rises a one travels through as a zero at QN and then a one again.
    wire first_qn;
    wire second_qn;

    DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_pin_n),
        .SETN   (1'b1),
        .QN     (first_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK    (clk),
        .D      (first_qn),
        .RESETN (1'b1),
        .SETN   (rst_pin_n),
        .QN     (second_qn)
    );

    // Test bypass
    assign rst_async_n = test_mode ? rst_pin_n : second_qn;

    // TIMED RESET
    reg timed_first;
    reg timed_second;

    always @(posedge clk) begin
        timed_first <= rst_async_n;
        timed_second <= timed_first;
    end

    assign rst_sync_n = timed_second;

endmodule
