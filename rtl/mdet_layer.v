// Search layer

// Each layer uses only its own rows of the shared buses and context.
/* verilator lint_off UNUSEDSIGNAL */
module mdet_layer #(
    parameter LAYER = 1,
    parameter SURVIVORS = 10
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         context_valid,
    input  wire [191:0] context_r,
    input  wire [79:0]  context_inv,
    input  wire [7:0]   context_cfg,
    input  wire         parent_valid,
    input  wire         parent_last,
    input  wire [18:0]  parent_metric,
    input  wire [47:0]  parent_path,
    input  wire [175:0] parent_target,
    input  wire [43:0]  parent_centre_re,
    input  wire [43:0]  parent_centre_im,
    output wire         next_context_valid,
    output wire [191:0] next_context_r,
    output wire [79:0]  next_context_inv,
    output wire [7:0]   next_context_cfg,
    output wire         survivor_valid,
    output wire         survivor_last,
    output wire [18:0]  survivor_metric,
    output wire [47:0]  survivor_path,
    output wire [175:0] survivor_target,
    output wire [43:0]  survivor_centre_re,
    output wire [43:0]  survivor_centre_im
);

    localparam TW = 22;
    localparam XW = 44;
    localparam ROW = 4 - LAYER;
    localparam HALF = (SURVIVORS + 1) / 2;
    localparam PARENTS = (LAYER == 1) ? 1 : SURVIVORS;
    localparam POPS = (LAYER == 3) ? HALF : SURVIVORS;
    localparam RANKS = (LAYER == 4) ? 1 : 4;

    // Decode the constellation
    function [2:0] axis_shift;
        input [2:0] code;
        begin
            if (code == 3'd0) begin
                axis_shift = 3'd1;
            end else if (code == 3'd7) begin
                axis_shift = 3'd6;
            end else begin
                axis_shift = code;
            end
        end
    endfunction

    function [6:0] real_levels;
        input [2:0] code;
        begin
            real_levels = 7'd1 << axis_shift(code);
        end
    endfunction

    function [6:0] imag_levels;
        input [2:0] code;
        begin
            imag_levels = (code == 3'd0) ? 7'd1 : real_levels(code);
        end
    endfunction

    function [2:0] real_count;
        input [2:0] code;
        begin
            real_count = (axis_shift(code) == 3'd1) ? 3'd2 : 3'd4;
        end
    endfunction

    function [2:0] imag_count;
        input [2:0] code;
        begin
            if (code == 3'd0) begin
                imag_count = 3'd1;
            end else if (code == 3'd1) begin
                imag_count = 3'd2;
            end else begin
                imag_count = 3'd4;
            end
        end
    endfunction

    // Pick R entries of the word
    function integer pair;
        input integer row;
        input integer column;
        begin
            if (row == 0) begin
                pair = 48 + 24 * (column - 1);
            end else if (row == 1) begin
                pair = 48 + 24 * (column + 1);
            end else begin
                pair = 48 + 24 * 5;
            end
        end
    endfunction

    // Hold the context of two tones
    reg         load_bank;
    reg [191:0] bank_r [0:1];
    reg [79:0]  bank_inv [0:1];
    reg [7:0]   bank_cfg [0:1];

    always @(posedge clk) begin
        if (reset) begin
            load_bank <= 1'b0;
        end else if (context_valid) begin
            load_bank <= !load_bank;
        end
    end

    always @(posedge clk) begin
        if (context_valid) begin
            bank_r[!load_bank] <= context_r;
            bank_inv[!load_bank] <= context_inv;
            bank_cfg[!load_bank] <= context_cfg;
        end
    end

    // Decode the arriving tone's constellation for the ranking stage
    reg [7:0]  cfg_2;
    reg [11:0] diagonal_2;
    reg [6:0]  real_levels_2;
    reg [6:0]  imag_levels_2;
    reg [2:0]  shift_2;

    always @(posedge clk) begin
        if (context_valid) begin
            cfg_2 <= context_cfg;
            diagonal_2 <= context_r[12*ROW +: 12];
            real_levels_2 <= real_levels(context_cfg[2:0]);
            imag_levels_2 <= imag_levels(context_cfg[2:0]);
            shift_2 <= axis_shift(context_cfg[2:0]);
        end
    end

    // Rank both axes of the parent's target
    wire [5:0]        real_nearest;
    wire [5:0]        imag_nearest;
    wire [3*RANKS-1:0] real_offset;
    wire [3*RANKS-1:0] imag_offset;
    wire [7:0]        real_first;
    wire [7:0]        imag_first;
    wire [16*RANKS-1:0] real_distance;
    wire [16*RANKS-1:0] imag_distance;

    mdet_axis #(
        .COUNT (RANKS),
        .TW    (TW),
        .XW    (XW)
    ) u_real (
        .clk         (clk),
        .centre      (parent_centre_re),
        .target      (parent_target[2*TW*ROW +: TW]),
        .diagonal    (diagonal_2),
        .levels      (real_levels_2),
        .shift       (shift_2),
        .nearest     (real_nearest),
        .offset      (real_offset),
        .first_level (real_first),
        .distance    (real_distance)
    );

    mdet_axis #(
        .COUNT (RANKS),
        .TW    (TW),
        .XW    (XW)
    ) u_imag (
        .clk         (clk),
        .centre      (parent_centre_im),
        .target      (parent_target[2*TW*ROW+TW +: TW]),
        .diagonal    (diagonal_2),
        .levels      (imag_levels_2),
        .shift       (shift_2),
        .nearest     (imag_nearest),
        .offset      (imag_offset),
        .first_level (imag_first),
        .distance    (imag_distance)
    );

    // Carry the parent along the ranking stages
    reg        valid_3;
    reg        last_3;
    reg        valid_4;
    reg        last_4;
    reg        valid_5;
    reg        last_5;
    reg        bank_3;
    reg        bank_4;
    reg        bank_5;
    reg [18:0] metric_3;
    reg [18:0] metric_4;
    reg [18:0] metric_5;
    reg [47:0] path_3;
    reg [47:0] path_4;
    reg [47:0] path_5;
    reg [5:0]  real_nearest_4;
    reg [5:0]  imag_nearest_4;
    reg [5:0]  real_nearest_5;
    reg [5:0]  imag_nearest_5;

    always @(posedge clk) begin
        if (reset) begin
            valid_3 <= 1'b0;
            last_3 <= 1'b0;
            valid_4 <= 1'b0;
            last_4 <= 1'b0;
            valid_5 <= 1'b0;
            last_5 <= 1'b0;
        end else begin
            valid_3 <= parent_valid;
            last_3 <= parent_last;
            valid_4 <= valid_3;
            last_4 <= last_3;
            valid_5 <= valid_4;
            last_5 <= last_4;
        end
    end

    always @(posedge clk) begin
        bank_3 <= load_bank;
        bank_4 <= bank_3;
        bank_5 <= bank_4;
        metric_3 <= parent_metric;
        metric_4 <= metric_3;
        metric_5 <= metric_4;
        path_3 <= parent_path;
        path_4 <= path_3;
        path_5 <= path_4;
        real_nearest_4 <= real_nearest;
        imag_nearest_4 <= imag_nearest;
        real_nearest_5 <= real_nearest_4;
        imag_nearest_5 <= imag_nearest_4;
    end

    generate
        if (LAYER == 4) begin : leaf

            // Keep the best first child of the tone's parents
            reg         have;
            reg [18:0]  best_metric;
            reg [47:0]  best_path;
            reg         result_valid;
            reg [47:0]  result_path;
            wire [18:0] candidate = metric_5 + {3'd0, real_distance} + {3'd0, imag_distance};
            wire [47:0] candidate_path = {path_5[47:12], imag_nearest_5, real_nearest_5};
            wire        better = valid_5 && (!have || candidate < best_metric);

            always @(posedge clk) begin
                if (reset) begin
                    have <= 1'b0;
                    result_valid <= 1'b0;
                end else begin
                    have <= (have | valid_5) & !last_5;
                    result_valid <= last_5;
                end
            end

            always @(posedge clk) begin
                if (better) begin
                    best_metric <= candidate;
                    best_path <= candidate_path;
                end
                if (last_5) begin
                    result_path <= better ? candidate_path : best_path;
                end
            end

            assign survivor_valid = result_valid;
            assign survivor_last = result_valid;
            assign survivor_metric = 19'd0;
            assign survivor_path = result_path;
            assign survivor_target = 176'd0;
            assign survivor_centre_re = 44'd0;
            assign survivor_centre_im = 44'd0;
            assign next_context_valid = 1'b0;
            assign next_context_r = 192'd0;
            assign next_context_inv = 80'd0;
            assign next_context_cfg = 8'd0;

        end else begin : inner

            localparam LOWER = 2 * TW * ROW;
            localparam PATH = 12 * (3 - ROW);
            localparam PAYLOAD = LOWER + 2 * XW + 12 + PATH;

            // Cancel the first child's levels from the lower rows
            wire [LOWER-1:0] lower_4;
            reg [LOWER-1:0] lower_5;
            reg [LOWER-1:0] lower_6;

            genvar k;
            for (k = 0; k < ROW; k = k + 1) begin : lower
                reg signed [TW-1:0] target_re_3;
                reg signed [TW-1:0] target_im_3;
                reg signed [TW-1:0] base_re_4;
                reg signed [TW-1:0] base_im_4;
                reg signed [11:0]   coefficient_re;
                reg signed [11:0]   coefficient_im;
                wire signed [7:0]   level_re = real_first;
                wire signed [7:0]   level_im = imag_first;

                always @(posedge clk) begin
                    coefficient_re <= bank_r[load_bank][pair(k, ROW) +: 12];
                    coefficient_im <= bank_r[load_bank][pair(k, ROW)+12 +: 12];
                    target_re_3 <= parent_target[2*TW*k +: TW];
                    target_im_3 <= parent_target[2*TW*k+TW +: TW];
                    base_re_4 <= target_re_3 - coefficient_re * level_re + coefficient_im * level_im;
                    base_im_4 <= target_im_3 - coefficient_re * level_im - coefficient_im * level_re;
                end

                assign lower_4[2*TW*k +: TW] = base_re_4;
                assign lower_4[2*TW*k+TW +: TW] = base_im_4;
            end

            // Carry the ranks to the frontier
            reg [2:0]         real_count_3;
            reg [2:0]         imag_count_3;
            reg [2:0]         real_count_4;
            reg [2:0]         imag_count_4;
            reg [2:0]         real_count_5;
            reg [2:0]         imag_count_5;
            reg [3*RANKS-1:0] real_offset_4;
            reg [3*RANKS-1:0] imag_offset_4;
            reg [3*RANKS-1:0] real_offset_5;
            reg [3*RANKS-1:0] imag_offset_5;
            reg [3*RANKS-1:0] real_offset_6;
            reg [3*RANKS-1:0] imag_offset_6;
            reg [5:0]         real_nearest_6;
            reg [5:0]         imag_nearest_6;
            reg [47:0]        path_6;
            reg               bank_6;

            always @(posedge clk) begin
                lower_5 <= lower_4;
                lower_6 <= lower_5;
                real_count_3 <= real_count(cfg_2[2:0]);
                imag_count_3 <= imag_count(cfg_2[2:0]);
                real_count_4 <= real_count_3;
                imag_count_4 <= imag_count_3;
                real_count_5 <= real_count_4;
                imag_count_5 <= imag_count_4;
                real_offset_4 <= real_offset;
                imag_offset_4 <= imag_offset;
                real_offset_5 <= real_offset_4;
                imag_offset_5 <= imag_offset_4;
                real_offset_6 <= real_offset_5;
                imag_offset_6 <= imag_offset_5;
                real_nearest_6 <= real_nearest_5;
                imag_nearest_6 <= imag_nearest_5;
                path_6 <= path_5;
                bank_6 <= bank_5;
            end

            // Scale the next row's target to a centre over two stages
            reg [19:0]           next_inv_4;
            reg [7:0]            cfg_4;
            wire signed [TW-1:0] next_re_4 = lower_4[2*TW*(ROW-1) +: TW];
            wire signed [TW-1:0] next_im_4 = lower_4[2*TW*(ROW-1)+TW +: TW];
            wire signed [10:0]   next_low_4 = {1'b0, next_inv_4[9:0]};
            wire signed [10:0]   next_high_4 = {1'b0, next_inv_4[19:10]};
            reg signed [32:0]    part_re_low_5;
            reg signed [32:0]    part_re_high_5;
            reg signed [32:0]    part_im_low_5;
            reg signed [32:0]    part_im_high_5;
            reg [XW-1:0]         real_bias_5;
            reg [XW-1:0]         imag_bias_5;
            reg signed [XW-1:0]  centre_re_6;
            reg signed [XW-1:0]  centre_im_6;

            always @(posedge clk) begin
                next_inv_4 <= bank_inv[bank_3][20*(ROW-1) +: 20];
                cfg_4 <= bank_cfg[bank_3];
                part_re_low_5 <= next_re_4 * next_low_4;
                part_re_high_5 <= next_re_4 * next_high_4;
                part_im_low_5 <= next_im_4 * next_low_4;
                part_im_high_5 <= next_im_4 * next_high_4;
                real_bias_5 <= {{(XW-31){1'b0}}, real_levels(cfg_4[2:0]), 24'd0};
                imag_bias_5 <= {{(XW-31){1'b0}}, imag_levels(cfg_4[2:0]), 24'd0};
                centre_re_6 <= {{(XW-43){part_re_high_5[32]}}, part_re_high_5, 10'd0} + {{(XW-33){part_re_low_5[32]}}, part_re_low_5} + real_bias_5;
                centre_im_6 <= {{(XW-43){part_im_high_5[32]}}, part_im_high_5, 10'd0} + {{(XW-33){part_im_low_5[32]}}, part_im_low_5} + imag_bias_5;
            end

            // Sum the metrics of the first children
            reg         valid_6;
            reg         last_6;
            reg [18:0]  metric_00;
            reg [18:0]  metric_01;
            reg [18:0]  metric_10;
            reg         next_valid_6;
            reg         open_valid_6;
            reg [75:0]  row_sum_6;
            reg [63:0]  imag_distance_6;
            integer     a;

            always @(posedge clk) begin
                if (reset) begin
                    valid_6 <= 1'b0;
                    last_6 <= 1'b0;
                end else begin
                    valid_6 <= valid_5;
                    last_6 <= last_5;
                end
            end

            always @(posedge clk) begin
                metric_00 <= metric_5 + {3'd0, real_distance[15:0]} + {3'd0, imag_distance[15:0]};
                metric_01 <= metric_5 + {3'd0, real_distance[15:0]} + {3'd0, imag_distance[31:16]};
                metric_10 <= metric_5 + {3'd0, real_distance[31:16]} + {3'd0, imag_distance[15:0]};
                next_valid_6 <= imag_count_5 > 3'd1;
                open_valid_6 <= real_count_5 > 3'd1;
                for (a = 0; a < 4; a = a + 1) begin
                    row_sum_6[19*a +: 19] <= metric_5 + {3'd0, real_distance[16*a +: 16]};
                end
                imag_distance_6 <= imag_distance;
            end

            // Number the parents of the loading tone
            reg [3:0] slot;

            always @(posedge clk) begin
                if (reset) begin
                    slot <= 4'd0;
                end else if (last_6) begin
                    slot <= 4'd0;
                end else if (valid_6) begin
                    slot <= slot + 4'd1;
                end
            end

            // Pack the slot payload
            wire [PAYLOAD-1:0] payload_6;

            if (PATH > 0) begin : with_path
                assign payload_6 = {path_6[47 -: PATH], imag_nearest_6, real_nearest_6, centre_im_6, centre_re_6, lower_6};
            end else begin : without_path
                assign payload_6 = {imag_nearest_6, real_nearest_6, centre_im_6, centre_re_6, lower_6};
            end

            // Pop the loaded tone once its last parent is in
            reg       popping;
            reg [3:0] pop_count;

            always @(posedge clk) begin
                if (reset) begin
                    popping <= 1'b0;
                    pop_count <= 4'd0;
                end else if (last_6) begin
                    popping <= 1'b1;
                    pop_count <= 4'd0;
                end else if (popping) begin
                    popping <= {28'd0, pop_count} != POPS - 1;
                    pop_count <= pop_count + 4'd1;
                end
            end

            // Load one tone's first children while the previous tone pops.
            // Both frontiers hold POPS entries: an entry further back can never reach the head.
            localparam WIDTH = 164 + PAYLOAD;

            wire [POPS-1:0]          loaded_valid;
            wire [POPS*63-1:0]       loaded_entries;
            wire [PARENTS*WIDTH-1:0] loaded_slots;
            wire [WIDTH-1:0]         loaded_head_word;
            wire                     head_valid_now;
            wire [18:0]              head_metric_now;
            wire [2:0]               real_step;
            wire [2:0]               imag_step;
            wire [PAYLOAD-1:0]       payload;
            reg  [2:0]               pop_real_count;
            reg  [2:0]               pop_imag_count;

            mdet_loader #(
                .DEPTH (POPS),
                .SLOTS (PARENTS),
                .WIDTH (WIDTH)
            ) u_loader (
                .clk              (clk),
                .reset            (reset),
                .load_valid       (valid_6),
                .load_first       (slot == 4'd0),
                .load_slot        (slot),
                .load_metric      (metric_00),
                .load_next_valid  (next_valid_6),
                .load_next_metric (metric_01),
                .load_open_valid  (open_valid_6),
                .load_open_metric (metric_10),
                .load_data        ({payload_6, imag_offset_6, real_offset_6, imag_distance_6, row_sum_6}),
                .merged_valid     (loaded_valid),
                .merged_entries   (loaded_entries),
                .slots            (loaded_slots),
                .head_word        (loaded_head_word)
            );

            mdet_frontier #(
                .DEPTH   (POPS),
                .SLOTS   (PARENTS),
                .PAYLOAD (PAYLOAD),
                .WIDTH   (WIDTH)
            ) u_frontier (
                .clk              (clk),
                .reset            (reset),
                .swap             (last_6),
                .swap_valid       (loaded_valid),
                .swap_entries     (loaded_entries),
                .swap_slots       (loaded_slots),
                .swap_head_word   (loaded_head_word),
                .pop              (popping),
                .real_count       (pop_real_count),
                .imag_count       (pop_imag_count),
                .head_valid       (head_valid_now),
                .head_metric      (head_metric_now),
                .head_real_offset (real_step),
                .head_imag_offset (imag_step),
                .head_payload     (payload)
            );

            // Scale the next row's coupling by its reciprocal once per tone, over three cycles
            reg signed [11:0]  coupling_re;
            reg signed [11:0]  coupling_im;
            reg signed [10:0]  inv_low;
            reg signed [10:0]  inv_high;
            reg                derive;
            reg                combine;

            always @(posedge clk) begin
                if (context_valid) begin
                    coupling_re <= context_r[pair(ROW-1, ROW) +: 12];
                    coupling_im <= context_r[pair(ROW-1, ROW)+12 +: 12];
                    inv_low <= {1'b0, context_inv[20*(ROW-1) +: 10]};
                    inv_high <= {1'b0, context_inv[20*(ROW-1)+10 +: 10]};
                end
            end
            reg signed [21:0]  part_re_low;
            reg signed [21:0]  part_re_high;
            reg signed [21:0]  part_im_low;
            reg signed [21:0]  part_im_high;
            reg signed [31:0]  bank_gain_re [0:1];
            reg signed [31:0]  bank_gain_im [0:1];

            always @(posedge clk) begin
                if (reset) begin
                    derive <= 1'b0;
                    combine <= 1'b0;
                end else begin
                    derive <= context_valid;
                    combine <= derive;
                end
            end

            always @(posedge clk) begin
                if (derive) begin
                    part_re_low <= coupling_re * inv_low;
                    part_re_high <= coupling_re * inv_high;
                    part_im_low <= coupling_im * inv_low;
                    part_im_high <= coupling_im * inv_high;
                end
                if (combine) begin
                    bank_gain_re[load_bank] <= {{10{part_re_high[21]}}, part_re_high} * 32'sd1024 + {{10{part_re_low[21]}}, part_re_low};
                    bank_gain_im[load_bank] <= {{10{part_im_high[21]}}, part_im_high} * 32'sd1024 + {{10{part_im_low[21]}}, part_im_low};
                end
            end

            // Take the popping tone's constants at the swap
            reg signed [11:0] pop_re [0:ROW-1];
            reg signed [11:0] pop_im [0:ROW-1];
            reg signed [14:0] pop_six_re [0:ROW-1];
            reg signed [14:0] pop_six_im [0:ROW-1];
            reg signed [31:0] pop_gain_re;
            reg signed [31:0] pop_gain_im;
            reg signed [34:0] pop_six_gain_re;
            reg signed [34:0] pop_six_gain_im;
            integer           row;

            always @(posedge clk) begin
                if (last_6) begin
                    for (row = 0; row < ROW; row = row + 1) begin
                        pop_re[row] <= bank_r[bank_6][pair(row, ROW) +: 12];
                        pop_im[row] <= bank_r[bank_6][pair(row, ROW)+12 +: 12];
                        pop_six_re[row] <= 15'sd6 * $signed(bank_r[bank_6][pair(row, ROW) +: 12]);
                        pop_six_im[row] <= 15'sd6 * $signed(bank_r[bank_6][pair(row, ROW)+12 +: 12]);
                    end
                    pop_gain_re <= bank_gain_re[bank_6];
                    pop_gain_im <= bank_gain_im[bank_6];
                    pop_six_gain_re <= 35'sd6 * bank_gain_re[bank_6];
                    pop_six_gain_im <= 35'sd6 * bank_gain_im[bank_6];
                    pop_real_count <= real_count(bank_cfg[bank_6][2:0]);
                    pop_imag_count <= imag_count(bank_cfg[bank_6][2:0]);
                end
            end

            // Pass the context on at the swap
            reg         context_out_valid;
            reg [191:0] context_out_r;
            reg [79:0]  context_out_inv;
            reg [7:0]   context_out_cfg;

            always @(posedge clk) begin
                if (reset) begin
                    context_out_valid <= 1'b0;
                end else begin
                    context_out_valid <= last_6;
                end
            end

            always @(posedge clk) begin
                if (last_6) begin
                    context_out_r <= bank_r[bank_6];
                    context_out_inv <= bank_inv[bank_6];
                    context_out_cfg <= bank_cfg[bank_6];
                end
            end

            assign next_context_valid = context_out_valid;
            assign next_context_r = context_out_r;
            assign next_context_inv = context_out_inv;
            assign next_context_cfg = context_out_cfg;

            // Read the popped entry
            wire [5:0]         real_base = payload[LOWER+2*XW +: 6];
            wire [5:0]         imag_base = payload[LOWER+2*XW+6 +: 6];
            wire [5:0]         real_index = real_base + {{3{real_step[2]}}, real_step};
            wire [5:0]         imag_index = imag_base + {{3{imag_step[2]}}, imag_step};

            // Emit the survivor
            reg        out_valid;
            reg        out_last;
            reg [18:0] out_metric;
            reg [11:0] out_levels;

            always @(posedge clk) begin
                if (reset) begin
                    out_valid <= 1'b0;
                    out_last <= 1'b0;
                end else begin
                    out_valid <= popping & head_valid_now;
                    out_last <= popping && {28'd0, pop_count} == POPS - 1;
                end
            end

            always @(posedge clk) begin
                out_metric <= head_metric_now;
                out_levels <= {imag_index, real_index};
            end

            assign survivor_valid = out_valid;
            assign survivor_last = out_last;
            assign survivor_metric = out_metric;

            if (PATH > 0) begin : upper_path
                reg [PATH-1:0] out_path;

                always @(posedge clk) begin
                    out_path <= payload[PAYLOAD-1 -: PATH];
                end

                assign survivor_path = {out_path, out_levels, {(12*ROW){1'b0}}};
            end else begin : first_path
                assign survivor_path = {out_levels, 36'd0};
            end

            // Cancel the popped levels from the lower rows
            for (k = 0; k < ROW; k = k + 1) begin : cancel
                wire [TW-1:0]        base_re = payload[2*TW*k +: TW];
                wire [TW-1:0]        base_im = payload[2*TW*k+TW +: TW];
                reg [TW-1:0]         out_re;
                reg [TW-1:0]         out_im;

                wire [TW:0]          re_by_real = small_term(pop_re[k], pop_six_re[k], real_step, 1'b1);
                wire [TW:0]          im_by_imag = small_term(pop_im[k], pop_six_im[k], imag_step, 1'b0);
                wire [TW:0]          im_by_real = small_term(pop_im[k], pop_six_im[k], real_step, 1'b1);
                wire [TW:0]          re_by_imag = small_term(pop_re[k], pop_six_re[k], imag_step, 1'b1);

                always @(posedge clk) begin
                    out_re <= base_re + re_by_real[TW-1:0] + im_by_imag[TW-1:0] + {{(TW-1){1'b0}}, re_by_real[TW]} + {{(TW-1){1'b0}}, im_by_imag[TW]};
                    out_im <= base_im + im_by_real[TW-1:0] + re_by_imag[TW-1:0] + {{(TW-1){1'b0}}, im_by_real[TW]} + {{(TW-1){1'b0}}, re_by_imag[TW]};
                end

                assign survivor_target[2*TW*k +: TW] = out_re;
                assign survivor_target[2*TW*k+TW +: TW] = out_im;
            end

            for (k = ROW; k < 4; k = k + 1) begin : upper
                assign survivor_target[2*TW*k +: 2*TW] = {(2*TW){1'b0}};
            end

            // Move the next row's centre by the popped levels
            wire [XW-1:0]        centre_base_re = payload[LOWER +: XW];
            wire [XW-1:0]        centre_base_im = payload[LOWER+XW +: XW];
            reg [XW-1:0]         out_centre_re;
            reg [XW-1:0]         out_centre_im;

            wire [XW:0]          re_gain_by_real = large_term(pop_gain_re, pop_six_gain_re, real_step, 1'b1);
            wire [XW:0]          im_gain_by_imag = large_term(pop_gain_im, pop_six_gain_im, imag_step, 1'b0);
            wire [XW:0]          im_gain_by_real = large_term(pop_gain_im, pop_six_gain_im, real_step, 1'b1);
            wire [XW:0]          re_gain_by_imag = large_term(pop_gain_re, pop_six_gain_re, imag_step, 1'b1);

            always @(posedge clk) begin
                out_centre_re <= centre_base_re + re_gain_by_real[XW-1:0] + im_gain_by_imag[XW-1:0] + {{(XW-1){1'b0}}, re_gain_by_real[XW]} + {{(XW-1){1'b0}}, im_gain_by_imag[XW]};
                out_centre_im <= centre_base_im + im_gain_by_real[XW-1:0] + re_gain_by_imag[XW-1:0] + {{(XW-1){1'b0}}, im_gain_by_real[XW]} + {{(XW-1){1'b0}}, re_gain_by_imag[XW]};
            end

            assign survivor_centre_re = out_centre_re;
            assign survivor_centre_im = out_centre_im;
        end
    endgenerate

    // Give value * 2 * step, negated on request, as bits to add and a carry
    function [TW:0] small_term;
        input signed [11:0] value;
        input signed [14:0] six;
        input [2:0]         step;
        input               negate;
        reg [TW-1:0]        magnitude;
        reg                 invert;
        begin
            case (step)
                3'd1, 3'd7: magnitude = {{(TW-13){value[11]}}, value, 1'b0};
                3'd2, 3'd6: magnitude = {{(TW-14){value[11]}}, value, 2'b00};
                3'd3, 3'd5: magnitude = {{(TW-15){six[14]}}, six};
                default: magnitude = {TW{1'b0}};
            endcase
            invert = step[2] ^ negate;
            small_term = {invert, invert ? ~magnitude : magnitude};
        end
    endfunction

    function [XW:0] large_term;
        input signed [31:0] value;
        input signed [34:0] six;
        input [2:0]         step;
        input               negate;
        reg [XW-1:0]        magnitude;
        reg                 invert;
        begin
            case (step)
                3'd1, 3'd7: magnitude = {{(XW-33){value[31]}}, value, 1'b0};
                3'd2, 3'd6: magnitude = {{(XW-34){value[31]}}, value, 2'b00};
                3'd3, 3'd5: magnitude = {{(XW-35){six[34]}}, six};
                default: magnitude = {XW{1'b0}};
            endcase
            invert = step[2] ^ negate;
            large_term = {invert, invert ? ~magnitude : magnitude};
        end
    endfunction

endmodule
/* verilator lint_on UNUSEDSIGNAL */
