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
    reg [5:0] settle_count;
    wire      settling = (settle_count != 6'd63);

    // Send the whole register again as soon as the last transfer is acknowledged
    // A ring reset must not load the word by itself, since the core may be capturing it, so the reset
    // value goes through the handshake like any other.
    wire idle = (acknowledge_ring == request);

    always @(posedge ring_clk) begin
        request <= !acknowledge_ring;
        if (idle) begin
            request_data <= ring_reset ? RESET_CONFIG : config_in;
        end
    end

    // Hold the core side as in reset for 63 core cycles after a core reset
    // The ring side's request follows the cleared acknowledge only after up to four ring cycles, and until
    // then a four-state simulation would take an unknown request into the acknowledge for good.
    always @(posedge clk) begin
        if (reset) begin
            settle_count <= 6'd0;
        end else if (settling) begin
            settle_count <= settle_count + 6'd1;
        end
    end

    mdet_sync u_request_sync (
        .clk      (clk),
        .reset    (reset || settling),
        .data_in  (request),
        .data_out (request_core)
    );

    // Capture the data only on a synchronized request edge
    // The first edge after a core reset may be one that the ring side saw acknowledged before the reset,
    // so the ring side can be loading a new word under it. CONFIG turns valid only from the second edge.
    always @(posedge clk) begin
        if (reset || settling) begin
            acknowledge <= 1'b0;
            config_valid <= 1'b0;
        end else if (request_core != acknowledge) begin
            acknowledge <= request_core;
            config_valid <= config_valid || acknowledge;
        end
    end

    always @(posedge clk) begin
        if (request_core != acknowledge) begin
            config_word <= request_data;
        end
    end

    // Keep the acknowledge through a ring reset, which would otherwise lose a transfer in flight
    mdet_sync #(.CLEARED(0)) u_acknowledge_sync (
        .clk      (ring_clk),
        .reset    (1'b0),
        .data_in  (acknowledge),
        .data_out (acknowledge_ring)
    );

endmodule
