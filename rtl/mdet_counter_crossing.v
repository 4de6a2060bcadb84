// Status counter crossing to the ring

module mdet_counter_crossing (
    input  wire         clk,
    input  wire         reset,
    input  wire [191:0] counters_in,

    input  wire         ring_clk,
    input  wire         ring_reset,
    output reg  [191:0] counters_out
);

    reg  [7:0]   snapshot_timer;
    reg          snapshot_due;
    reg          request;
    reg  [191:0] request_data;
    wire         acknowledge_core;
    reg          acknowledge;
    wire         request_ring;

    // Mark a snapshot due every 256 core cycles
    always @(posedge clk) begin
        if (reset) begin
            snapshot_timer <= 8'd0;
        end else begin
            snapshot_timer <= snapshot_timer + 8'd1;
        end
    end

    wire snapshot_send = snapshot_due && (acknowledge_core == request);

    always @(posedge clk) begin
        if (reset) begin
            snapshot_due <= 1'b0;
        end else if (snapshot_timer == 8'd255) begin
            snapshot_due <= 1'b1;
        end else if (snapshot_send) begin
            snapshot_due <= 1'b0;
        end
    end

    // Load the snapshot and toggle the request
    always @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
            request_data <= 192'd0;
        end else if (snapshot_send) begin
            request <= !request;
            request_data <= counters_in;
        end
    end

    mdet_sync u_request_sync (
        .clk      (ring_clk),
        .reset    (ring_reset),
        .data_in  (request),
        .data_out (request_ring)
    );

    // Capture the snapshot only on a synchronized request edge
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            acknowledge <= 1'b0;
            counters_out <= 192'd0;
        end else if (request_ring != acknowledge) begin
            acknowledge <= request_ring;
            counters_out <= request_data;
        end
    end

    mdet_sync u_acknowledge_sync (
        .clk      (clk),
        .reset    (reset),
        .data_in  (acknowledge),
        .data_out (acknowledge_core)
    );

endmodule
