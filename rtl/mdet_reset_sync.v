// Reset synchronizer

module mdet_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset
);

    reg [1:0] released;

    // Assert at once and release on the second clock edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released <= 2'b00;
        end else begin
            released <= {released[0], 1'b1};
        end
    end

    // Bypass the flops in test mode so the pin controls the reset
    assign reset = test_mode ? !rst_n : !released[1];

endmodule
