// Ranked levels and distances of one axis

module mdet_axis #(
    parameter COUNT = 4
) (
    input  wire                clk,
    // Only the bits from the level step up decide the nearest level.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire signed [38:0]  centre,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire signed [20:0]  target,
    input  wire [6:0]          levels,
    input  wire [11:0]         diagonal,
    input  wire [2:0]          shift,
    output reg  [5:0]          nearest,
    output reg                 upward,
    output reg  [16*COUNT-1:0] distance
);

    // Clamp the centre to the nearest level and find the direction
    wire        below = centre[38];
    wire [13:0] coarse = centre[38:25];
    wire        above = !below && (coarse >= {7'd0, levels});
    wire [5:0]  top = levels[5:0] - 6'd1;

    reg signed [20:0] target_1;
    reg [6:0]         levels_1;
    reg [11:0]        diagonal_1;
    reg [2:0]         shift_1;
    reg [2:0]         shift_2;

    always @(posedge clk) begin
        nearest <= below ? 6'd0 : (above ? top : coarse[5:0]);
        upward <= below ? 1'b0 : (above ? 1'b1 : centre[24]);
        target_1 <= target;
        levels_1 <= levels;
        diagonal_1 <= diagonal;
        shift_1 <= shift;
        shift_2 <= shift_1;
    end

    // Rank the levels in zigzag order, skipping those outside the constellation
    function [11:0] rank_offsets;
        input [5:0] near;
        input       up;
        input [6:0] count;
        integer     found;
        integer     m;
        integer     step;
        integer     candidate;
        begin
            rank_offsets = 12'd0;
            found = 1;
            for (m = 1; m < 7; m = m + 1) begin
                step = (m + 1) / 2;
                if ((m % 2 == 1) != up) begin
                    step = -step;
                end
                candidate = {26'd0, near} + step;
                if (candidate >= 0 && candidate < {25'd0, count} && found < 4) begin
                    rank_offsets[3*found +: 3] = step[2:0];
                    found = found + 1;
                end
            end
        end
    endfunction

    // Subtract the lattice point of each rank; the other ranks move by 2, 4 or 6 times the diagonal
    /* verilator lint_off UNUSEDSIGNAL */
    wire [11:0]        offsets = rank_offsets(nearest, upward, levels_1);
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [7:0]  first_level = {1'b0, nearest, 1'b0} - {1'b0, levels_1} + 8'sd1;
    wire signed [12:0] scale = {1'b0, diagonal_1};
    wire signed [21:0] base = target_1 - scale * first_level;
    wire [14:0]        double = {2'd0, diagonal_1, 1'b0};
    wire [14:0]        quadruple = {1'b0, diagonal_1, 2'd0};
    wire [14:0]        sextuple = double + quadruple;

    genvar k;
    generate
        for (k = 0; k < COUNT; k = k + 1) begin : rank
            // The shift is at least one, so bit 0 of the error is never read.
            /* verilator lint_off UNUSEDSIGNAL */
            reg signed [21:0] error_2;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [2:0]        step = offsets[3*k +: 3];
            wire [1:0]        size = step[2] ? 2'd0 - step[1:0] : step[1:0];
            wire [14:0]       move = (size == 2'd1) ? double : ((size == 2'd2) ? quadruple : ((size == 2'd3) ? sextuple : 15'd0));

            always @(posedge clk) begin
                error_2 <= step[2] ? base + $signed({7'd0, move}) : base - $signed({7'd0, move});
            end

            // Take ten bits above the shift and clip where the bits above them differ
            wire [10:0] differ = error_2[20:10] ^ {11{error_2[21]}};
            reg  [9:0]  window;
            reg         fits;

            always @* begin
                case (shift_2)
                    3'd1: window = error_2[10:1];
                    3'd2: window = error_2[11:2];
                    3'd3: window = error_2[12:3];
                    3'd4: window = error_2[13:4];
                    3'd5: window = error_2[14:5];
                    default: window = error_2[15:6];
                endcase
                case (shift_2)
                    3'd1: fits = differ[10:0] == 11'd0;
                    3'd2: fits = differ[10:1] == 10'd0;
                    3'd3: fits = differ[10:2] == 9'd0;
                    3'd4: fits = differ[10:3] == 8'd0;
                    3'd5: fits = differ[10:4] == 7'd0;
                    default: fits = differ[10:5] == 6'd0;
                endcase
            end

            wire [8:0] negated = 9'd0 - window[8:0];
            wire       lowest = window == 10'h200;
            wire [8:0] clipped = (!fits || lowest) ? 9'd511 : (window[9] ? negated : window[8:0]);

            // Square by folded partial products
            wire [17:0] folded [0:8];
            genvar      i;

            for (i = 0; i < 9; i = i + 1) begin : fold
                assign folded[i] = {18{clipped[i]}} & (((({9'd0, clipped}) >> (i + 1)) << (2 * i + 2)) | (18'd1 << (2 * i)));
            end

            /* verilator lint_off UNUSEDSIGNAL */
            wire [17:0] square = folded[0] + folded[1] + folded[2] + folded[3] + folded[4] + folded[5] + folded[6] + folded[7] + folded[8];
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                distance[16*k +: 16] <= square[17:2];
            end
        end
    endgenerate

endmodule
