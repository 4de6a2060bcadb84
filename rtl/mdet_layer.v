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
    input  wire [31:0]  tone_cfg,
    input  wire [1:0]   prior_tone,
    input  wire         parent_valid,
    input  wire         parent_last,
    input  wire [1:0]   parent_tone,
    // Each layer reads only the metric bits and rows its parents can hold.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [18:0]  parent_metric,
    input  wire [47:0]  parent_path,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]   parent_real_offset,
    input  wire [2:0]   parent_imag_offset,
    input  wire [41:0]  parent_target,
    input  wire [73:0]  parent_centre,
    input  wire [55:0]  parent_product,
    output wire [1:0]   popping_tone,
    output wire         survivor_valid,
    output wire         survivor_last,
    output wire [1:0]   survivor_tone,
    output wire [18:0]  survivor_metric,
    output wire [47:0]  survivor_path,
    output wire [2:0]   survivor_real_offset,
    output wire [2:0]   survivor_imag_offset,
    output wire [41:0]  survivor_target,
    output wire [73:0]  survivor_centre
);

    localparam ROW = 4 - LAYER;
    localparam HALF = (SURVIVORS + 1) / 2;
    localparam PARENTS = (LAYER == 1) ? 1 : ((LAYER == 4) ? HALF : SURVIVORS);
    localparam POPS = (LAYER == 3) ? HALF : SURVIVORS;
    localparam RANKS = (LAYER == 4) ? 1 : 4;
    localparam METRIC = (LAYER == 1) ? 17 : ((LAYER == 2) ? 18 : 19);
    localparam PRIOR = (LAYER == 1) ? 1 : METRIC - 1 + ((LAYER == 4) ? 1 : 0);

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

    // Pick the tone fields
    wire [2:0] cfg_1 = tone_cfg[8*parent_tone +: 3];
    wire [2:0] shift_1 = axis_shift(cfg_1[2:0]);
    wire [6:0] real_levels_1 = real_levels(cfg_1[2:0]);
    wire [6:0] imag_levels_1 = imag_levels(cfg_1[2:0]);

    // Form the target and the biased centre of this row for the parent
    wire signed [20:0] target_re_1;
    wire signed [20:0] target_im_1;
    wire signed [38:0] centre_re_1;
    wire signed [38:0] centre_im_1;

    generate
        if (LAYER == 1) begin : root

            // Add the two halves of the root's reciprocal product
            wire signed [36:0] low_re = parent_centre[36:0];
            wire signed [36:0] low_im = parent_centre[73:37];
            wire signed [27:0] high_re = parent_product[27:0];
            wire signed [27:0] high_im = parent_product[55:28];

            assign target_re_1 = parent_target[20:0];
            assign target_im_1 = parent_target[41:21];
            assign centre_re_1 = $signed({{2{low_re[36]}}, low_re}) + (high_re * 1024) + $signed({8'd0, real_levels_1, 24'd0});
            assign centre_im_1 = $signed({{2{low_im[36]}}, low_im}) + (high_im * 1024) + $signed({8'd0, imag_levels_1, 24'd0});

            // The root's reciprocal halves need no coupling.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [1:0] unused_tone = prior_tone;
            wire [5:0] unused_offsets = {parent_real_offset, parent_imag_offset};
            /* verilator lint_on UNUSEDSIGNAL */

        end else begin : child

            // Scale the coupling to the parent's row by the reciprocal, one tone ahead
            wire [191:0]       prior_r = tone_r[192*prior_tone +: 192];
            wire [19:0]        prior_inv = tone_inv[80*prior_tone+20*ROW +: 20];
            wire signed [11:0] prior_re = prior_r[pair(ROW, ROW+1) +: 12];
            wire signed [11:0] prior_im = prior_r[pair(ROW, ROW+1)+12 +: 12];
            reg signed [32:0]  gain_re;
            reg signed [32:0]  gain_im;

            always @(posedge clk) begin
                gain_re <= prior_re * $signed({1'b0, prior_inv});
                gain_im <= prior_im * $signed({1'b0, prior_inv});
            end

            // Move the parent's bases by its chosen offsets
            wire [191:0]       r_1 = tone_r[192*parent_tone +: 192];
            wire signed [11:0] coupling_re = r_1[pair(ROW, ROW+1) +: 12];
            wire signed [11:0] coupling_im = r_1[pair(ROW, ROW+1)+12 +: 12];
            wire signed [2:0]  step_re = parent_real_offset;
            wire signed [2:0]  step_im = parent_imag_offset;
            wire signed [20:0] base_re = parent_target[20:0];
            wire signed [20:0] base_im = parent_target[41:21];
            wire signed [36:0] middle_re = parent_centre[36:0];
            wire signed [36:0] middle_im = parent_centre[73:37];

            assign target_re_1 = base_re - 2 * (coupling_re * step_re - coupling_im * step_im);
            assign target_im_1 = base_im - 2 * (coupling_re * step_im + coupling_im * step_re);
            assign centre_re_1 = $signed({{2{middle_re[36]}}, middle_re}) - 2 * (gain_re * step_re - gain_im * step_im);
            assign centre_im_1 = $signed({{2{middle_im[36]}}, middle_im}) - 2 * (gain_re * step_im + gain_im * step_re);

            // Only the high halves of the root use the product port.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [55:0] unused_product = parent_product;
            /* verilator lint_on UNUSEDSIGNAL */
        end
    endgenerate

    // Rank both axes
    wire [11:0]          diagonal_1 = tone_r[192*parent_tone+12*ROW +: 12];
    wire [5:0]           real_nearest_2;
    wire [5:0]           imag_nearest_2;
    wire                 real_upward_2;
    wire                 imag_upward_2;
    wire [16*RANKS-1:0]  real_distance_4;
    wire [16*RANKS-1:0]  imag_distance_4;

    mdet_axis #(
        .COUNT (RANKS)
    ) u_real (
        .clk      (clk),
        .centre   (centre_re_1),
        .target   (target_re_1),
        .levels   (real_levels_1),
        .diagonal (diagonal_1),
        .shift    (shift_1),
        .nearest  (real_nearest_2),
        .upward   (real_upward_2),
        .distance (real_distance_4)
    );

    mdet_axis #(
        .COUNT (RANKS)
    ) u_imag (
        .clk      (clk),
        .centre   (centre_im_1),
        .target   (target_im_1),
        .levels   (imag_levels_1),
        .diagonal (diagonal_1),
        .shift    (shift_1),
        .nearest  (imag_nearest_2),
        .upward   (imag_upward_2),
        .distance (imag_distance_4)
    );

    // Carry the parent along the ranking stages
    reg              valid_2;
    reg              valid_3;
    reg              valid_4;
    reg              last_2;
    reg              last_3;
    reg              last_4;
    reg [1:0]        tone_2;
    reg [1:0]        tone_3;
    reg [1:0]        tone_4;
    reg [PRIOR-1:0]  metric_2;
    reg [PRIOR-1:0]  metric_3;
    reg [PRIOR-1:0]  metric_4;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [47:0]       path_2;
    reg [47:0]       path_3;
    reg [47:0]       path_4;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [5:0]        real_nearest_3;
    reg [5:0]        imag_nearest_3;
    reg [5:0]        real_nearest_4;
    reg [5:0]        imag_nearest_4;
    reg              real_upward_3;
    reg              imag_upward_3;
    reg              real_upward_4;
    reg              imag_upward_4;

    always @(posedge clk) begin
        if (reset) begin
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            last_2 <= 1'b0;
            last_3 <= 1'b0;
            last_4 <= 1'b0;
        end else begin
            valid_2 <= parent_valid;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            last_2 <= parent_last;
            last_3 <= last_2;
            last_4 <= last_3;
        end
    end

    always @(posedge clk) begin
        tone_2 <= parent_tone;
        tone_3 <= tone_2;
        tone_4 <= tone_3;
        metric_2 <= parent_metric[PRIOR-1:0];
        metric_3 <= metric_2;
        metric_4 <= metric_3;
        path_2 <= parent_path;
        path_3 <= path_2;
        path_4 <= path_3;
        real_nearest_3 <= real_nearest_2;
        imag_nearest_3 <= imag_nearest_2;
        real_nearest_4 <= real_nearest_3;
        imag_nearest_4 <= imag_nearest_3;
        real_upward_3 <= real_upward_2;
        imag_upward_3 <= imag_upward_2;
        real_upward_4 <= real_upward_3;
        imag_upward_4 <= imag_upward_3;
    end

    generate
        if (LAYER == 4) begin : leaf

            // Keep the best first child of the tone's parents; the last compare feeds the output register
            reg         have;
            reg [18:0]  best_metric;
            reg [47:0]  best_path;
            wire [18:0] candidate = metric_4 + {3'd0, real_distance_4} + {3'd0, imag_distance_4};
            wire [47:0] candidate_path = {path_4[47:12], imag_nearest_4, real_nearest_4};
            wire        better = valid_4 && (!have || candidate < best_metric);

            always @(posedge clk) begin
                if (reset) begin
                    have <= 1'b0;
                end else begin
                    have <= (have | valid_4) & !last_4;
                end
            end

            always @(posedge clk) begin
                if (better) begin
                    best_metric <= candidate;
                    best_path <= candidate_path;
                end
            end

            assign popping_tone = tone_4;
            assign survivor_valid = last_4;
            assign survivor_last = last_4;
            assign survivor_tone = tone_4;
            assign survivor_metric = 19'd0;
            assign survivor_path = better ? candidate_path : best_path;
            assign survivor_real_offset = 3'd0;
            assign survivor_imag_offset = 3'd0;
            assign survivor_target = 42'd0;
            assign survivor_centre = 74'd0;

            // The leaf keeps no bases for a further row.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [383:0] unused_z = tone_z;
            wire [1:0]   unused_upward = {real_upward_4, imag_upward_4};
            /* verilator lint_on UNUSEDSIGNAL */

        end else begin : inner

            localparam PATH = 12 * (3 - ROW);
            localparam TABLE = 4 * METRIC + 64;
            localparam WIDTH = TABLE + 14 + 42 + 74 + PATH;
            localparam DEPTH = (LAYER == 1) ? 4 : POPS;
            localparam LOADS = (PARENTS < POPS) ? PARENTS : POPS;
            localparam SLOTS = slot_count(PARENTS, POPS);

            // Cancel the chosen levels of the rows above from the next row's target
                        wire signed [11:0] sample_re_1 = tone_z[96*parent_tone+24*(ROW-1) +: 12];
            wire signed [11:0] sample_im_1 = tone_z[96*parent_tone+24*(ROW-1)+12 +: 12];
            reg signed [20:0]  partial_re;
            reg signed [20:0]  partial_im;
            reg signed [20:0]  partial_re_2;
            reg signed [20:0]  partial_im_2;
            reg signed [11:0]  path_r_re;
            reg signed [11:0]  path_r_im;
            reg signed [7:0]   path_x_re;
            reg signed [7:0]   path_x_im;
            integer            column;

            always @* begin
                partial_re = {{9{sample_re_1[11]}}, sample_re_1} <<< shift_1;
                partial_im = {{9{sample_im_1[11]}}, sample_im_1} <<< shift_1;
                for (column = ROW + 1; column < 4; column = column + 1) begin
                    path_r_re = tone_r[192*parent_tone+pair(ROW-1, column) +: 12];
                    path_r_im = tone_r[192*parent_tone+pair(ROW-1, column)+12 +: 12];
                    path_x_re = level(parent_path[12*column +: 6], real_levels(cfg_1[2:0]));
                    path_x_im = level(parent_path[12*column+6 +: 6], imag_levels(cfg_1[2:0]));
                    partial_re = partial_re - (path_r_re * path_x_re - path_r_im * path_x_im);
                    partial_im = partial_im - (path_r_re * path_x_im + path_r_im * path_x_re);
                end
            end

            always @(posedge clk) begin
                partial_re_2 <= partial_re;
                partial_im_2 <= partial_im;
            end

            // Cancel the nearest level of this row
            wire [2:0]         cfg_2 = tone_cfg[8*tone_2 +: 3];
            wire signed [11:0] lower_re_2 = tone_r[192*tone_2+pair(ROW-1, ROW) +: 12];
            wire signed [11:0] lower_im_2 = tone_r[192*tone_2+pair(ROW-1, ROW)+12 +: 12];
            wire signed [7:0]  first_re_2 = level(real_nearest_2, real_levels(cfg_2[2:0]));
            wire signed [7:0]  first_im_2 = level(imag_nearest_2, imag_levels(cfg_2[2:0]));
            reg signed [20:0]  next_re_3;
            reg signed [20:0]  next_im_3;
            reg signed [20:0]  next_re_4;
            reg signed [20:0]  next_im_4;

            always @(posedge clk) begin
                next_re_3 <= partial_re_2 - (lower_re_2 * first_re_2 - lower_im_2 * first_im_2);
                next_im_3 <= partial_im_2 - (lower_re_2 * first_im_2 + lower_im_2 * first_re_2);
                next_re_4 <= next_re_3;
                next_im_4 <= next_im_3;
            end

            // Multiply the next row's target by both halves of its reciprocal
            wire [19:0]        inv_3 = tone_inv[80*tone_3+20*(ROW-1) +: 20];
            reg signed [30:0]  low_re_4;
            reg signed [30:0]  low_im_4;
            reg signed [30:0]  high_re_4;
            reg signed [30:0]  high_im_4;

            always @(posedge clk) begin
                low_re_4 <= next_re_3 * $signed({1'b0, inv_3[9:0]});
                low_im_4 <= next_im_3 * $signed({1'b0, inv_3[9:0]});
                high_re_4 <= next_re_3 * $signed({1'b0, inv_3[19:10]});
                high_im_4 <= next_im_3 * $signed({1'b0, inv_3[19:10]});
            end

            // Bias the centre and clip it; a clipped base still clips every child's centre
            wire [2:0]         cfg_4 = tone_cfg[8*tone_4 +: 3];
            wire signed [41:0] sum_re_4 = $signed({{11{low_re_4[30]}}, low_re_4}) + (high_re_4 * 1024) + $signed({11'd0, real_levels(cfg_4[2:0]), 24'd0});
            wire signed [41:0] sum_im_4 = $signed({{11{low_im_4[30]}}, low_im_4}) + (high_im_4 * 1024) + $signed({11'd0, imag_levels(cfg_4[2:0]), 24'd0});
            wire [36:0]        centre_re_4 = clip(sum_re_4);
            wire [36:0]        centre_im_4 = clip(sum_im_4);

            // Sum the parent metric with each real distance and the first child
            reg [4*METRIC-1:0] row_sum_4;
            wire [METRIC-1:0]  first_metric_4 = metric_4 + pad(real_distance_4[15:0]) + pad(imag_distance_4[15:0]);
            integer            a;

            always @* begin
                for (a = 0; a < 4; a = a + 1) begin
                    row_sum_4[METRIC*a +: METRIC] = metric_4 + pad(real_distance_4[16*a +: 16]);
                end
            end

            // Sum the first child's next child and the first child of the row below
            wire [2:0]            load_real_count = (axis_shift(cfg_4[2:0]) == 3'd1) ? 3'd2 : 3'd4;
            wire [2:0]            load_imag_count = (cfg_4[2:0] == 3'd0) ? 3'd1 : ((cfg_4[2:0] == 3'd1) ? 3'd2 : 3'd4);
            wire [METRIC-1:0]     load_next = row_sum_4[METRIC-1:0] + pad(imag_distance_4[31:16]);
            wire [METRIC-1:0]     load_open = row_sum_4[METRIC +: METRIC] + pad(imag_distance_4[15:0]);
            wire [2*METRIC+1:0]   load_children = {load_open, load_real_count > 3'd1, load_next, load_imag_count > 3'd1};

            // Find a free table slot
            wire [SLOTS-1:0] live;
            reg  [SLOTS-1:0] frontier_live;
            reg  [SLOTS-1:0] loader_live;
            reg  [3:0]       free_slot;
            wire [DEPTH-1:0]   frontier_valid;
            wire [DEPTH*4-1:0] frontier_slot;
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

            // Write the parent's tables
            wire [WIDTH-1:0] table_word_4;
            reg  [WIDTH-1:0] slot_table [0:SLOTS-1];

            if (PATH > 0) begin : with_path
                assign table_word_4 = {path_4[12*(ROW+1) +: PATH], centre_im_4, centre_re_4, next_im_4, next_re_4,
                                       imag_upward_4, imag_nearest_4, real_upward_4, real_nearest_4,
                                       imag_distance_4, row_sum_4};
            end else begin : without_path
                assign table_word_4 = {centre_im_4, centre_re_4, next_im_4, next_re_4,
                                       imag_upward_4, imag_nearest_4, real_upward_4, real_nearest_4,
                                       imag_distance_4, row_sum_4};
            end

            genvar s;
            for (s = 0; s < SLOTS; s = s + 1) begin : slot
                always @(posedge clk) begin
                    if (valid_4 && free_slot == s) begin
                        slot_table[s] <= table_word_4;
                    end
                end
            end

            // Number the parents of the loading tone
            reg [3:0] parent_count;

            always @(posedge clk) begin
                if (reset || last_4) begin
                    parent_count <= 4'd0;
                end else if (valid_4) begin
                    parent_count <= parent_count + 4'd1;
                end
            end

            // Load the first children in order
            wire [LOADS-1:0]        merged_valid;
            wire [LOADS*METRIC-1:0] merged_metric;
            wire [LOADS*4-1:0]      merged_parent;
            wire [LOADS*4-1:0]      merged_slot;
            wire [LOADS*(2*METRIC+2)-1:0] merged_children;

            mdet_loader #(
                .DEPTH  (LOADS),
                .METRIC (METRIC)
            ) u_loader (
                .clk           (clk),
                .reset         (reset),
                .clear         (last_4),
                .load_valid    (valid_4),
                .load_metric   (first_metric_4),
                .load_parent   (parent_count),
                .load_slot     (free_slot),
                .load_children (load_children),
                .merged_valid  (merged_valid),
                .merged_metric (merged_metric),
                .merged_parent (merged_parent),
                .merged_slot   (merged_slot),
                .merged_children (merged_children),
                .entry_valid   (loader_valid),
                .entry_slot    (loader_slot)
            );

            // Pop the loaded tone after its last parent
            reg       popping;
            reg [3:0] pop_count;
            reg [1:0] pop_tone;

            always @(posedge clk) begin
                if (reset) begin
                    popping <= 1'b0;
                    pop_count <= 4'd0;
                end else if (last_4) begin
                    popping <= 1'b1;
                    pop_count <= 4'd0;
                end else if (popping) begin
                    popping <= {28'd0, pop_count} != POPS - 1;
                    pop_count <= pop_count + 4'd1;
                end
            end

            always @(posedge clk) begin
                if (last_4) begin
                    pop_tone <= tone_4;
                end
            end

            assign popping_tone = pop_tone;

            // Read the head parent's tables
            wire               head_valid;
            wire [METRIC-1:0]  head_metric;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [3:0]         head_parent;
            /* verilator lint_on UNUSEDSIGNAL */
            /* verilator lint_off UNUSEDSIGNAL */
            wire [3:0]         head_slot;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [1:0]         head_row;
            wire [1:0]         head_column;
            // A layer with fewer than 16 slots reads only the low bits of the slot number.
            /* verilator lint_off WIDTHTRUNC */
            wire [WIDTH-1:0]   head_word = slot_table[head_slot];
            /* verilator lint_on WIDTHTRUNC */
            wire [2:0]         pop_cfg = tone_cfg[8*pop_tone +: 3];
            wire [2:0]         real_count = (axis_shift(pop_cfg[2:0]) == 3'd1) ? 3'd2 : 3'd4;
            wire [2:0]         imag_count = (pop_cfg[2:0] == 3'd0) ? 3'd1 : ((pop_cfg[2:0] == 3'd1) ? 3'd2 : 3'd4);
            wire [1:0]         row_next = head_row + 2'd1;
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

            // Keep only entries that the remaining pops can reach
            always @* begin
                for (position = 0; position < DEPTH; position = position + 1) begin
                    keep[position] = position + 1 + {28'd0, pop_count} < POPS;
                end
            end

            // Pad the loaded entries to the frontier depth
            wire [DEPTH-1:0]        swap_valid;
            wire [DEPTH*METRIC-1:0] swap_metric;
            wire [DEPTH*4-1:0]      swap_parent;
            wire [DEPTH*4-1:0]      swap_slot;
            wire [DEPTH*(2*METRIC+2)-1:0] swap_children;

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

            mdet_frontier #(
                .DEPTH  (DEPTH),
                .METRIC (METRIC)
            ) u_frontier (
                .clk         (clk),
                .reset       (reset),
                .swap        (last_4),
                .swap_valid  (swap_valid),
                .swap_metric (swap_metric),
                .swap_parent (swap_parent),
                .swap_slot   (swap_slot),
                .swap_children (swap_children),
                .pop         (popping),
                .keep        (keep),
                .first_children  (first_children),
                .second_children (second_children),
                .head_valid  (head_valid),
                .head_metric (head_metric),
                .head_parent (head_parent),
                .head_slot   (head_slot),
                .head_row    (head_row),
                .head_column (head_column),
                .entry_valid (frontier_valid),
                .entry_slot  (frontier_slot)
            );

            // Choose the popped child's levels
            wire [5:0]  real_base = head_word[TABLE +: 6];
            wire        real_up = head_word[TABLE+6];
            wire [5:0]  imag_base = head_word[TABLE+7 +: 6];
            wire        imag_up = head_word[TABLE+13];
            wire [2:0]  real_step = rank_offset(real_base, real_up, real_levels(pop_cfg[2:0]), head_row);
            wire [2:0]  imag_step = rank_offset(imag_base, imag_up, imag_levels(pop_cfg[2:0]), head_column);
            wire [5:0]  real_index = real_base + {{3{real_step[2]}}, real_step};
            wire [5:0]  imag_index = imag_base + {{3{imag_step[2]}}, imag_step};

            // Emit the survivor with its bases for the next row
            wire [47:0] upper_path;

            if (PATH > 0) begin : upper
                assign upper_path = {head_word[WIDTH-1 -: PATH], {(48-PATH){1'b0}}};
            end else begin : first
                assign upper_path = 48'd0;
            end

            reg              out_valid;
            reg              out_last;
            reg [1:0]        out_tone;
            reg [METRIC-1:0] out_metric;
            reg [47:0]       out_path;
            reg [2:0]        out_real_offset;
            reg [2:0]        out_imag_offset;
            reg [41:0]       out_target;
            reg [73:0]       out_centre;

            always @(posedge clk) begin
                if (reset) begin
                    out_valid <= 1'b0;
                    out_last <= 1'b0;
                end else begin
                    out_valid <= popping & head_valid;
                    out_last <= popping && {28'd0, pop_count} == POPS - 1;
                end
            end

            always @(posedge clk) begin
                out_tone <= pop_tone;
                out_metric <= head_metric;
                out_real_offset <= real_step;
                out_imag_offset <= imag_step;
                out_target <= head_word[TABLE+14 +: 42];
                out_centre <= head_word[TABLE+56 +: 74];
                out_path <= upper_path | ({36'd0, imag_index, real_index} << (12 * ROW));
            end

            assign survivor_valid = out_valid;
            assign survivor_last = out_last;
            assign survivor_tone = out_tone;
            assign survivor_metric = {{(19-METRIC){1'b0}}, out_metric};
            assign survivor_path = out_path;
            assign survivor_real_offset = out_real_offset;
            assign survivor_imag_offset = out_imag_offset;
            assign survivor_target = out_target;
            assign survivor_centre = out_centre;
        end
    endgenerate

    // Widen a distance to the metric
    function [METRIC-1:0] pad;
        input [15:0] distance;
        begin
            pad = {{(METRIC-16){1'b0}}, distance};
        end
    endfunction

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

    // Give the offset of one rank in zigzag order around the nearest level
    function [2:0] rank_offset;
        input [5:0] near;
        input       up;
        input [6:0] count;
        input [1:0] rank;
        integer     found;
        integer     m;
        integer     step;
        integer     candidate;
        begin
            rank_offset = 3'd0;
            found = 1;
            for (m = 1; m < 7; m = m + 1) begin
                step = (m + 1) / 2;
                if ((m % 2 == 1) != up) begin
                    step = -step;
                end
                candidate = {26'd0, near} + step;
                if (candidate >= 0 && candidate < {25'd0, count} && found < 4) begin
                    if (found == {30'd0, rank}) begin
                        rank_offset = step[2:0];
                    end
                    found = found + 1;
                end
            end
        end
    endfunction

endmodule
