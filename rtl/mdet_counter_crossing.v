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
    reg          primed;
    wire         request_ring;

    // Count 256 core cycles between snapshots
    always @(posedge clk) begin
        if (reset) begin
            snapshot_timer <= 8'd0;
        end else begin
            snapshot_timer <= snapshot_timer + 8'd1;
        end
    end

    // Keep a snapshot due on every timer wrap and through a core reset
    wire idle = (acknowledge_core == request);
    wire snapshot_send = snapshot_due && idle;

    always @(posedge clk) begin
        if (reset || (snapshot_timer == 8'd255)) begin
            snapshot_due <= 1'b1;
        end else if (snapshot_send) begin
            snapshot_due <= 1'b0;
        end
    end

    // Toggle the request as soon as the last one is acknowledged, and load a snapshot with a toggle when due
    // A core reset must not clear the request or the word, since the ring side may be capturing it, so
    // the reset sends zeros through the handshake instead. Taking the request from the acknowledge
    // rather than from its own value brings it out of power-up known once the ring reset has cleared
    // the acknowledge, also in a four-state simulation.
    always @(posedge clk) begin
        request <= !acknowledge_core;
        if (snapshot_send) begin
            request_data <= reset ? 192'd0 : counters_in;
        end
    end

    // Keep the request synchronizer running through a ring reset, so that a request pending at the
    // release is seen in the first cycle after it
    mdet_sync #(.CLEARED(0)) u_request_sync (
        .clk      (ring_clk),
        .reset    (1'b0),
        .data_in  (request),
        .data_out (request_ring)
    );

    // Capture the snapshot only on a synchronized request edge
    // A request pending in the first cycle after a ring reset is acknowledged without capture, because
    // at power-up its word may never have been loaded. Every later word was loaded with its own toggle.
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            acknowledge <= 1'b0;
            primed <= 1'b0;
            counters_out <= 192'd0;
        end else begin
            primed <= 1'b1;
            if (request_ring != acknowledge) begin
                acknowledge <= request_ring;
                if (primed) begin
                    counters_out <= request_data;
                end
            end
        end
    end

    // Keep the acknowledge through a core reset, which would otherwise lose a transfer in flight
    mdet_sync #(.CLEARED(0)) u_acknowledge_sync (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (acknowledge),
        .data_out (acknowledge_core)
    );

endmodule
