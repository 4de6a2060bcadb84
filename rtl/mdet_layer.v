// Search layer

module mdet_layer #(
    parameter LAYER = 1,
    parameter SURVIVORS = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire [383:0] tone_z,
    input  wire [767:0] tone_r,
    input  wire [319:0] tone_inv,
    input  wire [1:0]   prior_tone,
    input  wire         prior_swap,
    input  wire         parent_valid,
    input  wire         parent_last,
    input  wire [1:0]   parent_tone,
    input  wire [2:0]   parent_cfg,
    // Each layer reads only the metric bits and rows its parents can hold.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [18:0]  parent_metric,
    input  wire [47:0]  parent_path,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]   parent_real_offset,
    input  wire [2:0]   parent_imag_offset,
    input  wire [41:0]  parent_target,
    input  wire [73:0]  parent_centre,
    input  wire         parent_direct,
    input  wire [41:0]  parent_direct_target,
    input  wire [73:0]  parent_direct_centre,
    output wire [1:0]   ahead_tone,
    output wire         swap,
    output wire         survivor_valid,
    output wire         survivor_last,
    output wire [1:0]   survivor_tone,
    output wire [2:0]   survivor_cfg,
    output wire [18:0]  survivor_metric,
    output wire [47:0]  survivor_path,
    output wire [2:0]   survivor_real_offset,
    output wire [2:0]   survivor_imag_offset,
    output wire [41:0]  survivor_target,
    output wire [73:0]  survivor_centre,
    output wire         survivor_direct,
    output wire [41:0]  direct_target,
    output wire [73:0]  direct_centre
);

    localparam ROW = 4 - LAYER;
    localparam HALF = (SURVIVORS + 1) / 2;
    localparam PARENTS = (LAYER == 1) ? 1 : ((LAYER == 4) ? HALF : SURVIVORS);
    localparam POPS = (LAYER == 3) ? HALF : SURVIVORS;
    localparam RANKS = (LAYER == 4) ? 1 : 4;
    localparam METRIC = (LAYER == 1) ? 17 : ((LAYER == 2) ? 18 : 19);
    localparam PRIOR = (LAYER == 1) ? 1 : METRIC - 1 + ((LAYER == 4) ? 1 : 0);
    localparam PATH = 12 * (3 - ROW);
    localparam CARRIED = (PATH > 0) ? PATH : 1;
    localparam LEVELS = (PATH > 0 && LAYER < 4) ? 16 * (3 - ROW) : 1;

    // Count the parents whose tables can be live at once: the popping tone's entries shrink
    // by one a pop while the next tone's parents arrive.
    function integer slot_count;
        input integer parents;
        input integer pops;
        integer q;
        integer held;
        integer most;
        begin
            most = 1;
            for (q = 0; q < parents; q = q + 1) begin
                held = pops - (12 - parents + q);
                if (held < 0) begin
                    held = 0;
                end
                if (held > parents) begin
                    held = parents;
                end
                if (held + ((q < pops) ? q : pops) + 1 > most) begin
                    most = held + ((q < pops) ? q : pops) + 1;
                end
            end
            slot_count = most;
        end
    endfunction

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

    // Give the lattice level of an index
    function signed [7:0] level;
        input [5:0] index;
        input [6:0] count;
        begin
            level = {1'b0, index, 1'b0} - {1'b0, count} + 8'd1;
        end
    endfunction

    // Find the coupling R[row][column] in the word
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

    // Widen a distance to the metric
    function [METRIC-1:0] pad;
        input [15:0] distance;
        begin
            pad = {{(METRIC-16){1'b0}}, distance};
        end
    endfunction

    // Inputs of the ranking stage: registered parent bases, or the root's products
    wire               valid_2;
    wire               last_2;
    wire [1:0]         tone_2;
    wire [2:0]         cfg_2;
    wire [PRIOR-1:0]   metric_2;
    wire [CARRIED-1:0] path_2;
    wire [LEVELS-1:0]  upper_levels_2;
    wire signed [20:0] target_re_2;
    wire signed [20:0] target_im_2;
    wire signed [38:0] centre_re_2;
    wire signed [38:0] centre_im_2;
    wire [11:0]        diagonal_2;
    wire [2:0]         shift_2 = axis_shift(cfg_2);
    wire [6:0]         real_levels_2 = real_levels(cfg_2);
    wire [6:0]         imag_levels_2 = imag_levels(cfg_2);

    assign ahead_tone = tone_2;

    generate
        if (LAYER == 1) begin : root

            // Scale the root's biased reciprocal product
            wire signed [36:0] product_re = parent_centre[36:0];
            wire signed [36:0] product_im = parent_centre[73:37];

            assign valid_2 = parent_valid;
            assign last_2 = parent_last;
            assign tone_2 = parent_tone;
            assign cfg_2 = parent_cfg;
            assign metric_2 = 1'b0;
            assign path_2 = 1'b0;
            assign upper_levels_2 = 1'b0;
            assign target_re_2 = parent_target[20:0];
            assign target_im_2 = parent_target[41:21];
            assign centre_re_2 = {{2{product_re[36]}}, product_re} <<< shift_2;
            assign centre_im_2 = {{2{product_im[36]}}, product_im} <<< shift_2;
            assign diagonal_2 = tone_r[192*parent_tone+12*ROW +: 12];

            // The root has no parent metric, path, offsets or coupling.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [1:0]  unused_prior = {prior_swap, prior_tone[0]};
            wire [6:0]  unused_offsets = {parent_real_offset, parent_imag_offset, prior_tone[1]};
            wire [117:0] unused_direct = {parent_direct, parent_direct_target, parent_direct_centre, upper_levels_2};
            /* verilator lint_on UNUSEDSIGNAL */

        end else begin : child

            // Fetch the coupling to the parent's row and scale it by the reciprocal, from the tone
            // that the previous layer ranks three cycles before its swap
            reg [23:0]         coupling_a;
            reg [19:0]         inverse_a;
            reg [23:0]         coupling_b;
            reg signed [22:0]  gain_low_re_b;
            reg signed [22:0]  gain_low_im_b;
            reg signed [22:0]  gain_high_re_b;
            reg signed [22:0]  gain_high_im_b;
            reg [23:0]         coupling_c;
            reg signed [32:0]  gain_re_c;
            reg signed [32:0]  gain_im_c;
            reg signed [11:0]  coupling_re_1;
            reg signed [11:0]  coupling_im_1;
            reg signed [32:0]  gain_re_1;
            reg signed [32:0]  gain_im_1;
            wire signed [11:0] fetched_re = coupling_a[11:0];
            wire signed [11:0] fetched_im = coupling_a[23:12];

            always @(posedge clk) begin
                coupling_a <= tone_r[192*prior_tone+pair(ROW, ROW+1) +: 24];
                inverse_a <= tone_inv[80*prior_tone+20*ROW +: 20];
                coupling_b <= coupling_a;
                gain_low_re_b <= fetched_re * $signed({1'b0, inverse_a[9:0]});
                gain_low_im_b <= fetched_im * $signed({1'b0, inverse_a[9:0]});
                gain_high_re_b <= fetched_re * $signed({1'b0, inverse_a[19:10]});
                gain_high_im_b <= fetched_im * $signed({1'b0, inverse_a[19:10]});
                coupling_c <= coupling_b;
                gain_re_c <= {{10{gain_low_re_b[22]}}, gain_low_re_b} + gain_high_re_b * 1024;
                gain_im_c <= {{10{gain_low_im_b[22]}}, gain_low_im_b} + gain_high_im_b * 1024;
            end

            always @(posedge clk) begin
                if (prior_swap) begin
                    coupling_re_1 <= coupling_c[11:0];
                    coupling_im_1 <= coupling_c[23:12];
                    gain_re_1 <= gain_re_c;
                    gain_im_1 <= gain_im_c;
                end
            end

            // Move the parent's bases by its chosen offsets
            wire signed [2:0]  step_re = parent_real_offset;
            wire signed [2:0]  step_im = parent_imag_offset;
            wire signed [20:0] base_re = parent_target[20:0];
            wire signed [20:0] base_im = parent_target[41:21];
            wire signed [36:0] middle_re = parent_centre[36:0];
            wire signed [36:0] middle_im = parent_centre[73:37];
            reg                valid_1;
            reg                last_1;
            reg [1:0]          tone_1;
            reg [2:0]          cfg_1;
            reg [PRIOR-1:0]    metric_1;
            reg [CARRIED-1:0]  path_1;
            reg [LEVELS-1:0]   upper_levels_1;
            reg signed [20:0]  target_re_1;
            reg signed [20:0]  target_im_1;
            reg signed [38:0]  centre_re_1;
            reg signed [38:0]  centre_im_1;
            reg [11:0]         diagonal_1;

            always @(posedge clk) begin
                if (reset) begin
                    valid_1 <= 1'b0;
                    last_1 <= 1'b0;
                end else begin
                    valid_1 <= parent_valid;
                    last_1 <= parent_last;
                end
            end

            always @(posedge clk) begin
                tone_1 <= parent_tone;
                cfg_1 <= parent_cfg;
                metric_1 <= parent_metric[PRIOR-1:0];
                path_1 <= (PATH > 0) ? parent_path[47 -: CARRIED] : {CARRIED{1'b0}};
                if (parent_direct) begin
                    target_re_1 <= parent_direct_target[20:0];
                    target_im_1 <= parent_direct_target[41:21];
                    centre_re_1 <= {{2{parent_direct_centre[36]}}, parent_direct_centre[36:0]};
                    centre_im_1 <= {{2{parent_direct_centre[73]}}, parent_direct_centre[73:37]};
                end else begin
                    target_re_1 <= base_re - 2 * (coupling_re_1 * step_re - coupling_im_1 * step_im);
                    target_im_1 <= base_im - 2 * (coupling_re_1 * step_im + coupling_im_1 * step_re);
                    centre_re_1 <= $signed({{2{middle_re[36]}}, middle_re}) - 2 * (gain_re_1 * step_re - gain_im_1 * step_im);
                    centre_im_1 <= $signed({{2{middle_im[36]}}, middle_im}) - 2 * (gain_re_1 * step_im + gain_im_1 * step_re);
                end
                diagonal_1 <= tone_r[192*parent_tone+12*ROW +: 12];
            end

            assign valid_2 = valid_1;
            assign last_2 = last_1;
            assign tone_2 = tone_1;
            assign cfg_2 = cfg_1;
            assign metric_2 = metric_1;
            assign path_2 = path_1;
            assign upper_levels_2 = upper_levels_1;

            // Give the levels of the rows above as lattice values for the next row's target
            if (LEVELS > 1) begin : levels_above
                genvar j;
                for (j = ROW + 1; j < 4; j = j + 1) begin : row_above
                    always @(posedge clk) begin
                        upper_levels_1[16*(j-ROW-1) +: 8] <= level(parent_path[12*j +: 6], real_levels(parent_cfg));
                        upper_levels_1[16*(j-ROW-1)+8 +: 8] <= level(parent_path[12*j+6 +: 6], imag_levels(parent_cfg));
                    end
                end
            end else begin : no_levels
                always @(posedge clk) begin
                    upper_levels_1 <= 1'b0;
                end
            end
            assign target_re_2 = target_re_1;
            assign target_im_2 = target_im_1;
            assign centre_re_2 = centre_re_1;
            assign centre_im_2 = centre_im_1;
            assign diagonal_2 = diagonal_1;

            // The coupling's copy at the last stage is read only at the swap.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [23:0] unused_coupling = coupling_c;
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // Rank both axes
    wire signed [7:0]   real_level_3;
    wire signed [7:0]   imag_level_3;
    wire [3*RANKS-1:0]  real_offsets_5;
    wire [3*RANKS-1:0]  imag_offsets_5;
    wire [5:0]          real_base_5;
    wire [5:0]          imag_base_5;
    wire [16*RANKS-1:0] real_distance_5;
    wire [16*RANKS-1:0] imag_distance_5;

    mdet_axis #(
        .COUNT (RANKS)
    ) u_real (
        .clk      (clk),
        .centre   (centre_re_2),
        .target   (target_re_2),
        .levels   (real_levels_2),
        .diagonal (diagonal_2),
        .shift    (shift_2),
        .nearest_level (real_level_3),
        .offsets  (real_offsets_5),
        .base     (real_base_5),
        .distance (real_distance_5)
    );

    mdet_axis #(
        .COUNT (RANKS)
    ) u_imag (
        .clk      (clk),
        .centre   (centre_im_2),
        .target   (target_im_2),
        .levels   (imag_levels_2),
        .diagonal (diagonal_2),
        .shift    (shift_2),
        .nearest_level (imag_level_3),
        .offsets  (imag_offsets_5),
        .base     (imag_base_5),
        .distance (imag_distance_5)
    );

    // Carry the parent along the ranking stages
    reg                valid_3;
    reg                valid_4;
    reg                valid_5;
    reg                last_3;
    reg                last_4;
    reg                last_5;
    reg [1:0]          tone_3;
    reg [1:0]          tone_4;
    reg [1:0]          tone_5;
    reg [2:0]          cfg_3;
    reg [2:0]          cfg_4;
    reg [2:0]          cfg_5;
    reg [PRIOR-1:0]    metric_3;
    reg [PRIOR-1:0]    metric_4;
    reg [PRIOR-1:0]    metric_5;
    reg [CARRIED-1:0]  path_3;
    reg [CARRIED-1:0]  path_4;
    reg [CARRIED-1:0]  path_5;

    always @(posedge clk) begin
        if (reset) begin
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            last_3 <= 1'b0;
            last_4 <= 1'b0;
            last_5 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            last_3 <= last_2;
            last_4 <= last_3;
            last_5 <= last_4;
        end
    end

    always @(posedge clk) begin
        tone_3 <= tone_2;
        tone_4 <= tone_3;
        tone_5 <= tone_4;
        cfg_3 <= cfg_2;
        cfg_4 <= cfg_3;
        cfg_5 <= cfg_4;
        metric_3 <= metric_2;
        metric_4 <= metric_3;
        metric_5 <= metric_4;
        path_3 <= path_2;
        path_4 <= path_3;
        path_5 <= path_4;
    end

    assign swap = last_5;

    generate
        if (LAYER == 4) begin : leaf

            // Keep the best first child of the tone's parents; the search registers the last compare
            reg         have;
            reg [18:0]  best_metric;
            reg [47:0]  best_path;
            wire [18:0] candidate = metric_5 + {3'd0, real_distance_5} + {3'd0, imag_distance_5};
            /* verilator lint_off UNUSEDSIGNAL */
            wire [20:0] difference = {2'd0, metric_5} + {5'd0, real_distance_5} + {5'd0, imag_distance_5} - {2'd0, best_metric};
            /* verilator lint_on UNUSEDSIGNAL */
            wire [47:0] candidate_path = {path_5, imag_base_5, real_base_5};
            wire        better = valid_5 && (!have || difference[20]);

            always @(posedge clk) begin
                if (reset) begin
                    have <= 1'b0;
                end else begin
                    have <= (have | valid_5) & !last_5;
                end
            end

            always @(posedge clk) begin
                if (better) begin
                    best_metric <= candidate;
                    best_path <= candidate_path;
                end
            end

            assign survivor_valid = last_5;
            assign survivor_last = last_5;
            assign survivor_tone = tone_5;
            assign survivor_cfg = cfg_5;
            assign survivor_metric = 19'd0;
            assign survivor_path = better ? candidate_path : best_path;
            assign survivor_real_offset = 3'd0;
            assign survivor_imag_offset = 3'd0;
            assign survivor_target = 42'd0;
            assign survivor_centre = 74'd0;
            assign survivor_direct = 1'b0;
            assign direct_target = 42'd0;
            assign direct_centre = 74'd0;

            // The leaf keeps no bases for a further row.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [383:0] unused_z = tone_z;
            wire [22:0]  unused_ranks = {real_level_3, imag_level_3, real_offsets_5, imag_offsets_5, upper_levels_2};
            /* verilator lint_on UNUSEDSIGNAL */

        end else begin : inner

            localparam TABLE = 4 * METRIC + 64 + 24 + 12;
            localparam WIDTH = TABLE + 42 + 74 + PATH;
            localparam DEPTH = (LAYER == 1) ? 4 : POPS;

            // Cancel the chosen levels of the rows above from the next row's target
            localparam UPPER = (ROW < 3) ? 24 * (3 - ROW) : 24;
            reg signed [11:0]  sample_re_2;
            reg signed [11:0]  sample_im_2;
            reg [UPPER-1:0]    upper_2;
            reg signed [20:0]  partial_re;
            reg signed [20:0]  partial_im;
            reg signed [20:0]  partial_re_3;
            reg signed [20:0]  partial_im_3;

            if (LAYER == 1) begin : fetch_root
                always @* begin
                    sample_re_2 = tone_z[96*tone_2+24*(ROW-1) +: 12];
                    sample_im_2 = tone_z[96*tone_2+24*(ROW-1)+12 +: 12];
                    upper_2 = {UPPER{1'b0}};
                end
            end else begin : fetch_child
                always @(posedge clk) begin : fetch
                    integer j;
                    sample_re_2 <= tone_z[96*parent_tone+24*(ROW-1) +: 12];
                    sample_im_2 <= tone_z[96*parent_tone+24*(ROW-1)+12 +: 12];
                    for (j = ROW + 1; j < 4; j = j + 1) begin
                        upper_2[24*(j-ROW-1) +: 24] <= tone_r[192*parent_tone+pair(ROW-1, j) +: 24];
                    end
                end
            end

            if (PATH > 0) begin : cancel
                reg signed [11:0] path_r_re;
                reg signed [11:0] path_r_im;
                reg signed [7:0]  path_x_re;
                reg signed [7:0]  path_x_im;
                integer           column;

                always @* begin
                    partial_re = {{9{sample_re_2[11]}}, sample_re_2} <<< shift_2;
                    partial_im = {{9{sample_im_2[11]}}, sample_im_2} <<< shift_2;
                    for (column = ROW + 1; column < 4; column = column + 1) begin
                        path_r_re = upper_2[24*(column-ROW-1) +: 12];
                        path_r_im = upper_2[24*(column-ROW-1)+12 +: 12];
                        path_x_re = upper_levels_2[16*(column-ROW-1) +: 8];
                        path_x_im = upper_levels_2[16*(column-ROW-1)+8 +: 8];
                        partial_re = partial_re - (path_r_re * path_x_re - path_r_im * path_x_im);
                        partial_im = partial_im - (path_r_re * path_x_im + path_r_im * path_x_re);
                    end
                end
            end else begin : scale
                always @* begin
                    partial_re = {{9{sample_re_2[11]}}, sample_re_2} <<< shift_2;
                    partial_im = {{9{sample_im_2[11]}}, sample_im_2} <<< shift_2;
                end

                // The root's next row has no coupled rows above it.
                /* verilator lint_off UNUSEDSIGNAL */
                wire [UPPER-1:0] unused_upper = upper_2;
                /* verilator lint_on UNUSEDSIGNAL */
            end

            // Fetch the coupling to this row for the next stage
            reg signed [11:0]  lower_re_3;
            reg signed [11:0]  lower_im_3;

            always @(posedge clk) begin
                partial_re_3 <= partial_re;
                partial_im_3 <= partial_im;
                lower_re_3 <= tone_r[192*tone_2+pair(ROW-1, ROW) +: 12];
                lower_im_3 <= tone_r[192*tone_2+pair(ROW-1, ROW)+12 +: 12];
            end

            // Cancel the nearest level of this row
            wire signed [7:0]  first_re_3 = real_level_3;
            wire signed [7:0]  first_im_3 = imag_level_3;
            reg signed [20:0]  next_re_4;
            reg signed [20:0]  next_im_4;
            reg signed [20:0]  next_re_5;
            reg signed [20:0]  next_im_5;
            reg [19:0]         inverse_4;

            always @(posedge clk) begin
                next_re_4 <= partial_re_3 - (lower_re_3 * first_re_3 - lower_im_3 * first_im_3);
                next_im_4 <= partial_im_3 - (lower_re_3 * first_im_3 + lower_im_3 * first_re_3);
                inverse_4 <= tone_inv[80*tone_3+20*(ROW-1) +: 20];
                next_re_5 <= next_re_4;
                next_im_5 <= next_im_4;
            end

            // Multiply the next row's target by both halves of its reciprocal
            reg signed [30:0]  low_re_5;
            reg signed [30:0]  low_im_5;
            reg signed [30:0]  high_re_5;
            reg signed [30:0]  high_im_5;

            always @(posedge clk) begin
                low_re_5 <= next_re_4 * $signed({1'b0, inverse_4[9:0]});
                low_im_5 <= next_im_4 * $signed({1'b0, inverse_4[9:0]});
                high_re_5 <= next_re_4 * $signed({1'b0, inverse_4[19:10]});
                high_im_5 <= next_im_4 * $signed({1'b0, inverse_4[19:10]});
            end

            // Bias the centre and clip it; a clipped base still clips every child's centre
            wire signed [41:0] sum_re_5 = $signed({{11{low_re_5[30]}}, low_re_5}) + (high_re_5 * 1024) + $signed({11'd0, real_levels(cfg_5), 24'd0});
            wire signed [41:0] sum_im_5 = $signed({{11{low_im_5[30]}}, low_im_5}) + (high_im_5 * 1024) + $signed({11'd0, imag_levels(cfg_5), 24'd0});
            wire [36:0]        centre_re_5 = clip(sum_re_5);
            wire [36:0]        centre_im_5 = clip(sum_im_5);

            // Sum the parent metric with each real distance
            reg [4*METRIC-1:0] row_sum_5;
            integer            a;

            always @* begin
                for (a = 0; a < 4; a = a + 1) begin
                    row_sum_5[METRIC*a +: METRIC] = metric_5 + pad(real_distance_5[16*a +: 16]);
                end
            end

            // Sum the first child's next child and the first child of the row below
            wire [2:0]            load_real_count = (axis_shift(cfg_5) == 3'd1) ? 3'd2 : 3'd4;
            wire [2:0]            load_imag_count = (cfg_5 == 3'd0) ? 3'd1 : ((cfg_5 == 3'd1) ? 3'd2 : 3'd4);
            wire [METRIC-1:0]     load_next = metric_5 + pad(real_distance_5[15:0]) + pad(imag_distance_5[31:16]);
            wire [METRIC-1:0]     load_open = metric_5 + pad(real_distance_5[31:16]) + pad(imag_distance_5[15:0]);
            wire [2*METRIC+1:0]   load_children = {load_open, load_real_count > 3'd1, load_next, load_imag_count > 3'd1};

            // Form the parent's table
            wire [WIDTH-1:0] table_word_5;

            if (PATH > 0) begin : with_path
                assign table_word_5 = {path_5, centre_im_5, centre_re_5, next_im_5, next_re_5,
                                       imag_base_5, real_base_5, imag_offsets_5, real_offsets_5,
                                       imag_distance_5, row_sum_5};
            end else begin : without_path
                assign table_word_5 = {centre_im_5, centre_re_5, next_im_5, next_re_5,
                                       imag_base_5, real_base_5, imag_offsets_5, real_offsets_5,
                                       imag_distance_5, row_sum_5};
                // The first layer's parent is the root, which has no path.
                /* verilator lint_off UNUSEDSIGNAL */
                wire unused_path = path_5;
                /* verilator lint_on UNUSEDSIGNAL */
            end

            // Frontier at the swap, its tables and its slots
            wire [DEPTH-1:0]        swap_valid;
            wire [DEPTH*METRIC-1:0] swap_metric;
            wire [DEPTH*4-1:0]      swap_parent;
            wire [DEPTH*4-1:0]      swap_slot;
            wire [DEPTH*2-1:0]      swap_row;
            wire [DEPTH*2-1:0]      swap_column;
            wire [DEPTH*(2*METRIC+2)-1:0] swap_children;
            wire [WIDTH-1:0]        swap_table;
            wire [WIDTH-1:0]        second_table;
            wire [WIDTH-1:0]        head_word;
            wire [DEPTH-1:0]        frontier_valid;
            wire [DEPTH*4-1:0]      frontier_slot;
            wire [3:0]              first_pop;
            wire [5:0]              swap_steps;

            if (LAYER == 1) begin : single

                // Hand the root's first child (ranks 0, 0) on at once and load its two successors,
                // which saves the first pop cycle; the root is the layer's only parent.
                wire [METRIC-1:0] row_following = metric_5 + pad(real_distance_5[15:0]) + pad(imag_distance_5[47:32]);
                wire [METRIC-1:0] open_following = metric_5 + pad(real_distance_5[31:16]) + pad(imag_distance_5[31:16]);
                wire [METRIC-1:0] open_below = metric_5 + pad(real_distance_5[47:32]) + pad(imag_distance_5[15:0]);
                wire [2*METRIC+1:0] row_children = {{(METRIC+1){1'b0}}, row_following, load_imag_count > 3'd2};
                wire [2*METRIC+1:0] open_children = {open_below, load_real_count > 3'd2, open_following, load_imag_count > 3'd1};
                wire [METRIC-1:0] row_metric = load_next;
                wire [METRIC-1:0] open_metric = load_open;
                wire              row_valid = load_imag_count > 3'd1;
                wire              open_valid = load_real_count > 3'd1;
                wire              open_leads = open_valid && (!row_valid || open_metric < row_metric);
                /* verilator lint_off UNUSEDSIGNAL */
                wire [2*METRIC+2:0] unused_children = {load_children, valid_5};
                /* verilator lint_on UNUSEDSIGNAL */

                assign swap_valid = {{(DEPTH-2){1'b0}}, open_leads ? {row_valid, 1'b1} : {open_valid, row_valid}};
                assign swap_metric = {{((DEPTH-2)*METRIC){1'b0}}, open_leads ? {row_metric, open_metric} : {open_metric, row_metric}};
                assign swap_parent = {(DEPTH*4){1'b0}};
                assign swap_slot = {(DEPTH*4){1'b0}};
                assign swap_row = {{((DEPTH-2)*2){1'b0}}, open_leads ? 4'b0001 : 4'b0100};
                assign swap_column = {{((DEPTH-2)*2){1'b0}}, open_leads ? 4'b0100 : 4'b0001};
                assign swap_children = {{((DEPTH-2)*(2*METRIC+2)){1'b0}},
                                        open_leads ? {row_children, open_children} : {open_children, row_children}};
                assign swap_table = table_word_5;
                assign second_table = head_word;
                assign first_pop = 4'd1;
                assign swap_steps = open_leads ? {3'd0, real_offsets_5[5:3]} : {imag_offsets_5[5:3], 3'd0};

                // The frontier holds one parent's children only.
                /* verilator lint_off UNUSEDSIGNAL */
                wire [DEPTH*5-1:0] unused_frontier = {frontier_valid, frontier_slot};
                /* verilator lint_on UNUSEDSIGNAL */

            end else begin : multiple

                localparam LOADS = (PARENTS < POPS) ? PARENTS : POPS;
                localparam SLOTS = slot_count(PARENTS, POPS);

                // Find a free table slot
                wire [SLOTS-1:0]   live;
                reg  [SLOTS-1:0]   frontier_live;
                reg  [SLOTS-1:0]   loader_live;
                reg  [3:0]         free_slot;
                wire [LOADS-1:0]   loader_valid;
                wire [LOADS*4-1:0] loader_slot;
                integer            e;

                always @* begin
                    frontier_live = {SLOTS{1'b0}};
                    loader_live = {SLOTS{1'b0}};
                    for (e = 0; e < DEPTH; e = e + 1) begin
                        if (frontier_valid[e]) begin
                            frontier_live = frontier_live | ({{(SLOTS-1){1'b0}}, 1'b1} << frontier_slot[4*e +: 4]);
                        end
                    end
                    for (e = 0; e < LOADS; e = e + 1) begin
                        if (loader_valid[e]) begin
                            loader_live = loader_live | ({{(SLOTS-1){1'b0}}, 1'b1} << loader_slot[4*e +: 4]);
                        end
                    end
                end

                assign live = frontier_live | loader_live;

                always @* begin
                    free_slot = 4'd0;
                    for (e = SLOTS - 1; e >= 0; e = e - 1) begin
                        if (!live[e]) begin
                            free_slot = e[3:0];
                        end
                    end
                end

                // Write the parent's table
                reg [WIDTH-1:0] slot_table [0:SLOTS-1];

                // Read the tables of the loader's and the frontier's second entries, by slot number
                wire [WIDTH-1:0] loader_pick [0:SLOTS];
                wire [WIDTH-1:0] frontier_pick [0:SLOTS];

                assign loader_pick[0] = {WIDTH{1'b0}};
                assign frontier_pick[0] = {WIDTH{1'b0}};

                genvar s;
                for (s = 0; s < SLOTS; s = s + 1) begin : slot
                    localparam [3:0] NUMBER = s;

                    always @(posedge clk) begin
                        if (valid_5 && free_slot == NUMBER) begin
                            slot_table[s] <= table_word_5;
                        end
                    end

                    assign loader_pick[s+1] = loader_pick[s] | ({WIDTH{loader_slot[3:0] == NUMBER}} & slot_table[s]);
                    assign frontier_pick[s+1] = frontier_pick[s] | ({WIDTH{frontier_slot[7:4] == NUMBER}} & slot_table[s]);
                end

                // Number the parents of the loading tone
                reg [3:0] parent_count;

                always @(posedge clk) begin
                    if (reset || last_5) begin
                        parent_count <= 4'd0;
                    end else if (valid_5) begin
                        parent_count <= parent_count + 4'd1;
                    end
                end

                // Load the first children in order
                wire [LOADS-1:0]        merged_valid;
                wire [LOADS*METRIC-1:0] merged_metric;
                wire [LOADS*4-1:0]      merged_parent;
                wire [LOADS*4-1:0]      merged_slot;
                wire [LOADS*(2*METRIC+2)-1:0] merged_children;
                wire                    load_first;

                mdet_loader #(
                    .DEPTH  (LOADS),
                    .METRIC (METRIC)
                ) u_loader (
                    .clk             (clk),
                    .reset           (reset),
                    .clear           (last_5),
                    .load_valid      (valid_5),
                    .load_base       ({{(METRIC-PRIOR){1'b0}}, metric_5}),
                    .load_real       (real_distance_5[15:0]),
                    .load_imag       (imag_distance_5[15:0]),
                    .load_parent     (parent_count),
                    .load_slot       (free_slot),
                    .load_children   (load_children),
                    .merged_valid    (merged_valid),
                    .merged_metric   (merged_metric),
                    .merged_parent   (merged_parent),
                    .merged_slot     (merged_slot),
                    .merged_children (merged_children),
                    .load_first      (load_first),
                    .entry_valid     (loader_valid),
                    .entry_slot      (loader_slot)
                );

                // Pad the loaded entries to the frontier depth
                if (DEPTH > LOADS) begin : padded
                    assign swap_valid = {{(DEPTH-LOADS){1'b0}}, merged_valid};
                    assign swap_metric = {{((DEPTH-LOADS)*METRIC){1'b0}}, merged_metric};
                    assign swap_parent = {{((DEPTH-LOADS)*4){1'b0}}, merged_parent};
                    assign swap_slot = {{((DEPTH-LOADS)*4){1'b0}}, merged_slot};
                    assign swap_children = {{((DEPTH-LOADS)*(2*METRIC+2)){1'b0}}, merged_children};
                end else begin : full
                    assign swap_valid = merged_valid;
                    assign swap_metric = merged_metric;
                    assign swap_parent = merged_parent;
                    assign swap_slot = merged_slot;
                    assign swap_children = merged_children;
                end

                assign swap_row = {(DEPTH*2){1'b0}};
                assign swap_column = {(DEPTH*2){1'b0}};

                // Give the frontier the table of its next head: the loading parent's own word when it
                // leads at the swap, else the word of the loader's or frontier's second entry
                assign swap_table = load_first ? table_word_5 : loader_pick[SLOTS];
                assign second_table = frontier_pick[SLOTS];
                assign first_pop = 4'd0;
                assign swap_steps = 6'd0;
            end

            // Pop the loaded tone after its last parent
            reg       popping;
            reg [3:0] pop_count;
            reg [1:0] pop_tone;
            reg [2:0] pop_cfg;

            always @(posedge clk) begin
                if (reset) begin
                    popping <= 1'b0;
                    pop_count <= 4'd0;
                end else if (last_5) begin
                    popping <= 1'b1;
                    pop_count <= first_pop;
                end else if (popping) begin
                    popping <= {28'd0, pop_count} != POPS - 1;
                    pop_count <= pop_count + 4'd1;
                end
            end

            always @(posedge clk) begin
                if (last_5) begin
                    pop_tone <= tone_5;
                    pop_cfg <= cfg_5;
                end
            end

            // Read the head parent's table
            wire               head_valid;
            wire [METRIC-1:0]  head_metric;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [3:0]         head_parent;
            wire [3:0]         head_slot;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [1:0]         head_row;
            wire [1:0]         head_column;
            wire [2:0]         real_count = (axis_shift(pop_cfg) == 3'd1) ? 3'd2 : 3'd4;
            wire [2:0]         imag_count = (pop_cfg == 3'd0) ? 3'd1 : ((pop_cfg == 3'd1) ? 3'd2 : 3'd4);
            wire [1:0]         row_next = head_row + 2'd1;
            wire [1:0]         column_next = head_column + 2'd1;
            wire [1:0]         row_after = head_row + 2'd2;
            wire [1:0]         column_after = head_column + 2'd2;
            wire [METRIC-1:0]  next_next = head_word[METRIC*head_row +: METRIC] + pad(head_word[4*METRIC+16*column_after +: 16]);
            wire [METRIC-1:0]  open_next = head_word[METRIC*row_next +: METRIC] + pad(head_word[4*METRIC+16 +: 16]);
            wire [METRIC-1:0]  open_open = head_word[METRIC*row_after +: METRIC] + pad(head_word[4*METRIC +: 16]);
            wire [2:0]         wide_column = {1'b0, head_column} + 3'd2;
            wire [2:0]         wide_row = {1'b0, head_row} + 3'd2;
            wire [2*METRIC+1:0] first_children = {{(METRIC+1){1'b0}}, next_next, wide_column < imag_count};
            wire [2*METRIC+1:0] second_children = {open_open, wide_row < real_count, open_next, imag_count > 3'd1};
            reg  [DEPTH-1:0]   keep;
            integer            position;

            // Look up the rank offsets of both children the pop may make the head
            wire [5:0]         head_steps;
            wire [5:0]         first_steps = {head_word[TABLE-24+3*column_next +: 3], head_word[TABLE-36+3*head_row +: 3]};
            wire [5:0]         second_steps = {3'd0, head_word[TABLE-36+3*row_next +: 3]};

            // Keep only entries that the remaining pops can reach
            always @* begin
                for (position = 0; position < DEPTH; position = position + 1) begin
                    keep[position] = position + 1 + {28'd0, pop_count} < POPS;
                end
            end

            mdet_frontier #(
                .DEPTH  (DEPTH),
                .METRIC (METRIC),
                .TABLE  (WIDTH)
            ) u_frontier (
                .clk             (clk),
                .reset           (reset),
                .swap            (last_5),
                .swap_valid      (swap_valid),
                .swap_metric     (swap_metric),
                .swap_parent     (swap_parent),
                .swap_slot       (swap_slot),
                .swap_row        (swap_row),
                .swap_column     (swap_column),
                .swap_children   (swap_children),
                .swap_table      (swap_table),
                .second_table    (second_table),
                .swap_steps      (swap_steps),
                .first_steps     (first_steps),
                .second_steps    (second_steps),
                .rest_offsets    (second_table[TABLE-36 +: 24]),
                .pop             (popping),
                .keep            (keep),
                .first_children  (first_children),
                .second_children (second_children),
                .head_valid      (head_valid),
                .head_metric     (head_metric),
                .head_parent     (head_parent),
                .head_slot       (head_slot),
                .head_row        (head_row),
                .head_column     (head_column),
                .head_table      (head_word),
                .head_steps      (head_steps),
                .entry_valid     (frontier_valid),
                .entry_slot      (frontier_slot)
            );

            // Give the popped child to the next layer with its parent's bases and its offsets
            wire [2:0]  real_step = head_steps[2:0];
            wire [2:0]  imag_step = head_steps[5:3];
            wire [5:0]  real_index = head_word[TABLE-12 +: 6] + {{3{real_step[2]}}, real_step};
            wire [5:0]  imag_index = head_word[TABLE-6 +: 6] + {{3{imag_step[2]}}, imag_step};
            wire [47:0] upper_path;

            if (PATH > 0) begin : upper
                assign upper_path = {head_word[WIDTH-1 -: PATH], {(48-PATH){1'b0}}};
            end else begin : first
                assign upper_path = 48'd0;
            end

            wire        popped = popping & head_valid;
            wire [47:0] popped_path = upper_path | ({36'd0, imag_index, real_index} << (12 * ROW));

            if (LAYER == 1) begin : handed
                wire [METRIC-1:0] handed_metric = metric_5 + pad(real_distance_5[15:0]) + pad(imag_distance_5[15:0]);

                assign survivor_valid = last_5 | popped;
                assign survivor_tone = last_5 ? tone_5 : pop_tone;
                assign survivor_cfg = last_5 ? cfg_5 : pop_cfg;
                assign survivor_metric = {{(19-METRIC){1'b0}}, last_5 ? handed_metric : head_metric};
                assign survivor_path = last_5 ? {imag_base_5, real_base_5, 36'd0} : popped_path;
                assign survivor_real_offset = last_5 ? 3'd0 : real_step;
                assign survivor_imag_offset = last_5 ? 3'd0 : imag_step;
                assign survivor_direct = last_5;
                assign direct_target = {next_im_5, next_re_5};
                assign direct_centre = {centre_im_5, centre_re_5};
            end else begin : popped_only
                assign survivor_valid = popped;
                assign survivor_tone = pop_tone;
                assign survivor_cfg = pop_cfg;
                assign survivor_metric = {{(19-METRIC){1'b0}}, head_metric};
                assign survivor_path = popped_path;
                assign survivor_real_offset = real_step;
                assign survivor_imag_offset = imag_step;
                assign survivor_direct = 1'b0;
                assign direct_target = 42'd0;
                assign direct_centre = 74'd0;
            end

            assign survivor_last = popping && {28'd0, pop_count} == POPS - 1;
            assign survivor_target = head_word[TABLE +: 42];
            assign survivor_centre = head_word[TABLE+42 +: 74];
        end
    endgenerate

    // Clip a biased centre to 37 bits
    function [36:0] clip;
        input signed [41:0] value;
        begin
            if (value > 42'sh0FFFFFFFFF) begin
                clip = 37'h0FFFFFFFFF;
            end else if (value < -42'sh1000000000) begin
                clip = 37'h1000000000;
            end else begin
                clip = value[36:0];
            end
        end
    endfunction

endmodule
