// Reset synchronizer

module mdet_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset
);

    reg [1:0] released;
    wire      functional;
    wire      pin_reset = !rst_n;
    wire      held_reset = !released[1];

    // Sample the pin like any foreign signal, so that the reset asserts and releases on a clock edge
    always @(posedge clk) begin
        released <= {released[0], rst_n};
    end

    // Bypass the flops in test mode with kit cells, since synthesis may add a redundant term that
    // lets the raw pin past the flops in functional mode
    INVx1_ASAP7_75t_L u_mode (
        .A (test_mode),
        .Y (functional)
    );

    AO22x1_ASAP7_75t_L u_select (
        .A1 (test_mode),
        .A2 (pin_reset),
        .B1 (functional),
        .B2 (held_reset),
        .Y  (reset)
    );

endmodule
