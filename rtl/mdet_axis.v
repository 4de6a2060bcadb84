// Ranked levels and distances of one axis

module mdet_axis #(
    parameter COUNT = 4,
    parameter TW = 22,
    parameter XW = 40
) (
    input  wire                clk,
    input  wire [XW-1:0]       centre,
    input  wire [TW-1:0]       target,
    input  wire [11:0]         diagonal,
    input  wire [6:0]          levels,
    input  wire [2:0]          shift,
    output reg  [5:0]          nearest,
    output reg  [3*COUNT-1:0]  offset,
    output reg  [7:0]          first_level,
    output reg  [16*COUNT-1:0] distance
);

    // Find the nearest level from the scaled centre
    wire               below = centre[XW-1];
    wire [XW-26:0]     coarse = centre[XW-1:25];
    wire               above = !below && (coarse >= {{(XW-32){1'b0}}, levels});
    wire [5:0]         top = levels[5:0] - 6'd1;
    wire [5:0]         near = below ? 6'd0 : (above ? top : coarse[5:0]);
    wire               upward = below ? 1'b0 : (above ? 1'b1 : centre[24]);

    // Rank the levels in zigzag order around the nearest one
    reg signed [3:0] rank_offset [0:3];
    integer          found;
    integer          step;
    integer          candidate;
    integer          limit;
    integer          m;

    always @* begin
        for (m = 0; m < 4; m = m + 1) begin
            rank_offset[m] = 4'sd0;
        end
        limit = {25'd0, levels};
        found = 1;
        for (m = 1; m < 7; m = m + 1) begin
            step = (m + 1) / 2;
            if ((m % 2 == 1) != upward) begin
                step = -step;
            end
            candidate = {26'd0, near} + step;
            if (candidate >= 0 && candidate < limit && found < 4) begin
                rank_offset[found] = step[3:0];
                found = found + 1;
            end
        end
    end

    // Register ranks and levels
    reg signed [TW-1:0] target_2;
    reg signed [11:0]   diagonal_2;
    reg [2:0]           shift_2;
    reg signed [7:0]    level_2 [0:COUNT-1];
    integer             n;

    always @(posedge clk) begin
        nearest <= near;
        first_level <= {1'b0, near, 1'b0} - {1'b0, levels} + 8'd1;
        target_2 <= target;
        diagonal_2 <= diagonal;
        shift_2 <= shift;
        for (n = 0; n < COUNT; n = n + 1) begin
            offset[3*n +: 3] <= rank_offset[n][2:0];
            level_2[n] <= {1'b0, near, 1'b0} + {{3{rank_offset[n][3]}}, rank_offset[n], 1'b0} - {1'b0, levels} + 8'd1;
        end
    end

    // Subtract the lattice point, then scale, clip and square
    localparam signed [TW-1:0] LIMIT = 511;
    reg [2:0] shift_3;

    always @(posedge clk) begin
        shift_3 <= shift_2;
    end

    genvar g;
    generate
        for (g = 0; g < COUNT; g = g + 1) begin : rank
            reg signed [TW-1:0]  error_3;
            wire signed [TW-1:0] scaled = error_3 >>> shift_3;
            wire                 high = scaled > LIMIT;
            wire                 low = scaled < -LIMIT;
            wire [9:0]           clipped = high ? 10'd511 : (low ? 10'h201 : scaled[9:0]);
            wire [19:0]          wide = {{10{clipped[9]}}, clipped};
            // The square is below 2^18 and its two low bits are dropped.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [19:0]          square = wide * wide;
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                error_3 <= target_2 - diagonal_2 * level_2[g];
                distance[16*g +: 16] <= square[17:2];
            end
        end
    endgenerate

endmodule
