// Configuration crossing to the core

module mdet_config_crossing (
    input  wire       ring_clk,
    input  wire       ring_reset,
    input  wire [8:0] config_in,

    input  wire       clk,
    input  wire       reset,
    output reg        config_valid,
    output reg  [8:0] config_word
);

    localparam [8:0] RESET_CONFIG = 9'h143;

    reg       request;
    reg [8:0] request_data;
    wire      acknowledge_ring;
    reg       acknowledge;
    wire      request_core;

    // Send the whole register again as soon as the last transfer is acknowledged
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            request <= 1'b0;
            request_data <= RESET_CONFIG;
        end else if (acknowledge_ring == request) begin
            request <= !request;
            request_data <= config_in;
        end
    end

    mdet_sync u_request_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (request),
        .data_out (request_core)
    );

    // Capture the data only on a synchronized request edge
    always @(posedge clk) begin
        if (reset) begin
            acknowledge <= 1'b0;
            config_valid <= 1'b0;
        end else if (request_core != acknowledge) begin
            acknowledge <= request_core;
            config_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (request_core != acknowledge) begin
            config_word <= request_data;
        end
    end

    mdet_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .reset    (ring_reset),
        .data_in  (acknowledge),
        .data_out (acknowledge_ring)
    );

endmodule
