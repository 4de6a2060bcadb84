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
    output reg signed [7:0]    nearest_level,
    output reg  [3*COUNT-1:0]  offsets,
    output reg  [5:0]          base,
    output reg  [16*COUNT-1:0] distance
);

    // Clamp the centre to the nearest level and find the direction
    wire        below = centre[38];
    wire [13:0] coarse = centre[38:25];
    wire        above = !below && (coarse >= {7'd0, levels});
    wire [5:0]  top = levels[5:0] - 6'd1;
    wire [5:0]  near = below ? 6'd0 : (above ? top : coarse[5:0]);

    reg  [5:0]         nearest;
    reg                upward;
    reg signed [22:0]  shifted;
    reg [6:0]          levels_3;
    reg [11:0]         diagonal_3;
    reg [14:0]         sextuple_3;
    reg [2:0]          shift_3;
    reg [2:0]          shift_4;

    // Move the target by the outermost level, so that each rank subtracts a positive multiple
    wire [17:0] top_product = diagonal * top;

    always @(posedge clk) begin
        nearest <= near;
        nearest_level <= {1'b0, near, 1'b0} - {1'b0, levels} + 8'd1;
        upward <= below ? 1'b0 : (above ? 1'b1 : centre[24]);
        shifted <= {{2{target[20]}}, target} + $signed({5'd0, top_product});
        levels_3 <= levels;
        diagonal_3 <= diagonal;
        sextuple_3 <= {2'd0, diagonal, 1'b0} + {1'd0, diagonal, 2'd0};
        shift_3 <= shift;
        shift_4 <= shift_3;
    end

    // Scale the nearest level by the diagonal
    reg [17:0] product;

    always @(posedge clk) begin
        product <= below ? 18'd0 : (above ? top_product : diagonal * coarse[5:0]);
    end

    // List the zigzag candidates, one to three levels either way, favoured side first
    wire [6:0]  room_up = levels_3 - {1'b0, nearest} - 7'd1;
    wire [5:0]  room_down = nearest;
    wire [17:0] candidate_steps = upward ? {3'b101, 3'd3, 3'b110, 3'd2, 3'b111, 3'd1}
                                         : {3'd3, 3'b101, 3'd2, 3'b110, 3'd1, 3'b111};
    reg  [5:0]  candidate_ok;
    integer     m;

    always @* begin
        for (m = 0; m < 6; m = m + 1) begin
            if (candidate_steps[3*m+2]) begin
                candidate_ok[m] = {3'd0, 3'd0 - candidate_steps[3*m +: 3]} <= room_down;
            end else begin
                candidate_ok[m] = {4'd0, candidate_steps[3*m +: 3]} <= room_up;
            end
        end
    end

    // Rank the valid candidates in order after the nearest level
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [11:0] ranked;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [2:0]  filled;

    always @* begin
        ranked = 12'd0;
        filled = 3'd1;
        for (m = 0; m < 6; m = m + 1) begin
            if (candidate_ok[m]) begin
                case (filled)
                    3'd1: ranked[5:3] = candidate_steps[3*m +: 3];
                    3'd2: ranked[8:6] = candidate_steps[3*m +: 3];
                    3'd3: ranked[11:9] = candidate_steps[3*m +: 3];
                    default: ranked[2:0] = 3'd0;
                endcase
                filled = filled + 3'd1;
            end
        end
    end

    wire [14:0]  double = {2'd0, diagonal_3, 1'b0};
    wire [14:0]  quadruple = {1'b0, diagonal_3, 2'd0};
    reg  [3*COUNT-1:0] offsets_4;
    reg  [5:0]         nearest_4;

    always @(posedge clk) begin
        offsets_4 <= ranked[3*COUNT-1:0];
        offsets <= offsets_4;
        nearest_4 <= nearest;
        base <= nearest_4;
    end

    genvar k;
    generate
        for (k = 0; k < COUNT; k = k + 1) begin : rank
            // Subtract the lattice point of each rank; the other ranks move by 2, 4 or 6 times the diagonal
            // The shift is at least one, so bit 0 of the error is never read.
            /* verilator lint_off UNUSEDSIGNAL */
            reg signed [22:0] error_4;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [2:0]        step = ranked[3*k +: 3];
            wire [1:0]        size = step[2] ? 2'd0 - step[1:0] : step[1:0];
            wire [14:0]       move = (size == 2'd1) ? double : ((size == 2'd2) ? quadruple : ((size == 2'd3) ? sextuple_3 : 15'd0));
            wire signed [16:0] signed_move = step[2] ? $signed({2'd0, move}) : -$signed({2'd0, move});

            always @(posedge clk) begin
                error_4 <= shifted - $signed({4'd0, product, 1'b0}) + {{6{signed_move[16]}}, signed_move};
            end

            // Take ten bits above the shift and clip where the bits above them differ
            wire [11:0] differ = error_4[21:10] ^ {12{error_4[22]}};
            reg  [9:0]  window;
            reg         fits;

            always @* begin
                case (shift_4)
                    3'd1: window = error_4[10:1];
                    3'd2: window = error_4[11:2];
                    3'd3: window = error_4[12:3];
                    3'd4: window = error_4[13:4];
                    3'd5: window = error_4[14:5];
                    default: window = error_4[15:6];
                endcase
                case (shift_4)
                    3'd1: fits = differ[11:0] == 12'd0;
                    3'd2: fits = differ[11:1] == 11'd0;
                    3'd3: fits = differ[11:2] == 10'd0;
                    3'd4: fits = differ[11:3] == 9'd0;
                    3'd5: fits = differ[11:4] == 8'd0;
                    default: fits = differ[11:5] == 7'd0;
                endcase
            end

            // Square the signed window and take the clip value where it does not fit
            wire signed [9:0]  value = window;
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [19:0] square = value * value;
            /* verilator lint_on UNUSEDSIGNAL */
            wire               lowest = window == 10'h200;

            always @(posedge clk) begin
                distance[16*k +: 16] <= (!fits || lowest) ? 16'd65280 : square[17:2];
            end
        end
    endgenerate

endmodule
