// Status counters

module mdet_counters (
    input  wire         clk,
    input  wire         reset,
    input  wire         count_tone,
    input  wire         count_symbol,
    input  wire         count_field,
    input  wire         count_update,
    input  wire [1:0]   count_error,
    input  wire         count_stall,
    output wire [191:0] counters
);

    // Register the event pulses where they arrive, since they come from across the block
    reg [6:0] events;

    always @(posedge clk) begin
        if (reset) begin
            events <= 7'd0;
        end else begin
            events <= {count_stall, count_error, count_update, count_field, count_symbol, count_tone};
        end
    end

    wire [11:0] steps = {1'b0, events[6], events[5:4], 1'b0, events[3], 1'b0, events[2], 1'b0, events[1], 1'b0, events[0]};

    // Count each event in two 16-bit halves, wrapping at 32 bits
    genvar n;

    generate
        for (n = 0; n < 6; n = n + 1) begin : g_counter
            wire [1:0] step = steps[2 * n +: 2];

            reg [15:0] low;
            reg [15:0] high;
            reg        low_top;
            reg        low_near;

            // Carry out of the low half from flags set a cycle ahead; a step is at most two
            wire carry = step[1] ? low_near : (step[0] && low_top);

            // Flag the low half at 0xFFFF and at 0xFFFE or above after this step
            wire       low_upper = &low[15:3];
            wire [3:0] low_end = {1'b0, low[2:0]} + {2'b00, step};

            always @(posedge clk) begin
                if (reset) begin
                    low <= 16'd0;
                    high <= 16'd0;
                    low_top <= 1'b0;
                    low_near <= 1'b0;
                end else begin
                    low <= low + {14'd0, step};
                    high <= high + {15'd0, carry};
                    low_top <= low_upper && (low_end == 4'd7);
                    low_near <= low_upper && (low_end[3:1] == 3'd3);
                end
            end

            assign counters[32 * n +: 32] = {high, low};
        end
    endgenerate

endmodule
