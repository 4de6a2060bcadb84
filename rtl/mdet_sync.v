// Two-flop synchronizer

module mdet_sync #(
    parameter WIDTH = 1,
    parameter CLEARED = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] data_in,
    output reg  [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] stage;

    // Resample the asynchronous input twice
    generate
        if (CLEARED) begin : cleared
            always @(posedge clk) begin
                if (reset) begin
                    stage <= {WIDTH{1'b0}};
                    data_out <= {WIDTH{1'b0}};
                end else begin
                    stage <= data_in;
                    data_out <= stage;
                end
            end
        end else begin : free
            always @(posedge clk) begin
                stage <= data_in;
                data_out <= stage;
            end
        end
    endgenerate

endmodule
