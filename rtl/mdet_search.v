// K-best search over four layers

module mdet_search #(
    parameter SURVIVORS = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         search_valid,
    input  wire [95:0]  search_z,
    input  wire [191:0] search_r,
    input  wire [79:0]  search_inv,
    input  wire [4:0]   search_order,
    input  wire [7:0]   search_cfg,
    input  wire [10:0]  search_index,
    input  wire         search_in_range,
    input  wire         search_last,
    input  wire         search_tracked,
    // The tracker takes y at admission, so the search leaves it.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0]  search_y,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         result_valid,
    output wire [47:0]  result_levels,
    output wire [4:0]   result_order,
    output wire [47:0]  result_diagonal,
    output wire [7:0]   result_cfg,
    output wire [10:0]  result_index,
    output wire         result_in_range,
    output wire         result_last,
    output wire         result_tracked
);

    // Keep each tone's fields until its decision; tones come at least 12 cycles apart, so four
    // entries cover the search.
    reg [1:0]   write_tone;
    reg [383:0] tone_z;
    reg [767:0] tone_r;
    reg [319:0] tone_inv;
    reg [31:0]  tone_cfg;
    reg [19:0]  tone_order;
    reg [43:0]  tone_index;
    reg [11:0]  tone_flags;

    always @(posedge clk) begin
        if (reset) begin
            write_tone <= 2'd0;
        end else if (search_valid) begin
            write_tone <= write_tone + 2'd1;
        end
    end

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : entry
            always @(posedge clk) begin
                if (search_valid && write_tone == e) begin
                    tone_z[96*e +: 96] <= search_z;
                    tone_r[192*e +: 192] <= search_r;
                    tone_inv[80*e +: 80] <= search_inv;
                    tone_cfg[8*e +: 8] <= search_cfg;
                    tone_order[5*e +: 5] <= search_order;
                    tone_index[11*e +: 11] <= search_index;
                    tone_flags[3*e +: 3] <= {search_tracked, search_last, search_in_range};
                end
            end
        end
    endgenerate

    // Multiply the top row's sample by both halves of its reciprocal
    wire [2:0]         code = search_cfg[2:0];
    wire [2:0]         shift = (code == 3'd0) ? 3'd1 : ((code == 3'd7) ? 3'd6 : code);
    wire signed [11:0] top_re = search_z[72 +: 12];
    wire signed [11:0] top_im = search_z[84 +: 12];
    wire signed [17:0] scaled_re = {{6{top_re[11]}}, top_re} <<< shift;
    wire signed [17:0] scaled_im = {{6{top_im[11]}}, top_im} <<< shift;
    wire signed [10:0] inv_low = {1'b0, search_inv[60 +: 10]};
    wire signed [10:0] inv_high = {1'b0, search_inv[70 +: 10]};
    reg                root_valid;
    reg [1:0]          root_tone;
    reg signed [27:0]  low_re;
    reg signed [27:0]  low_im;
    reg signed [27:0]  high_re;
    reg signed [27:0]  high_im;
    reg signed [17:0]  target_re;
    reg signed [17:0]  target_im;

    always @(posedge clk) begin
        if (reset) begin
            root_valid <= 1'b0;
        end else begin
            root_valid <= search_valid;
        end
    end

    always @(posedge clk) begin
        root_tone <= write_tone;
        low_re <= scaled_re * inv_low;
        low_im <= scaled_im * inv_low;
        high_re <= scaled_re * inv_high;
        high_im <= scaled_im * inv_high;
        target_re <= scaled_re;
        target_im <= scaled_im;
    end

    // Chain the layers
    wire        chain_valid [0:4];
    wire        chain_last [0:4];
    wire [1:0]  chain_tone [0:4];
    wire [18:0] chain_metric [0:4];
    wire [47:0] chain_path [0:4];
    wire [2:0]  chain_real_offset [0:4];
    wire [2:0]  chain_imag_offset [0:4];
    wire [41:0] chain_target [0:4];
    wire [73:0] chain_centre [0:4];
    wire [1:0]  popping [0:4];

    assign chain_valid[0] = root_valid;
    assign chain_last[0] = root_valid;
    assign chain_tone[0] = root_tone;
    assign chain_metric[0] = 19'd0;
    assign chain_path[0] = 48'd0;
    assign chain_real_offset[0] = 3'd0;
    assign chain_imag_offset[0] = 3'd0;
    assign chain_target[0] = {{3{target_im[17]}}, target_im, {3{target_re[17]}}, target_re};
    assign chain_centre[0] = {{9{low_im[27]}}, low_im, {9{low_re[27]}}, low_re};
    assign popping[0] = root_tone;

    genvar l;
    generate
        for (l = 1; l <= 4; l = l + 1) begin : layer
            mdet_layer #(
                .LAYER     (l),
                .SURVIVORS (SURVIVORS)
            ) u_layer (
                .clk                  (clk),
                .reset                (reset),
                .tone_z               (tone_z),
                .tone_r               (tone_r),
                .tone_inv             (tone_inv),
                .tone_cfg             (tone_cfg),
                .prior_tone           (popping[l-1]),
                .parent_valid         (chain_valid[l-1]),
                .parent_last          (chain_last[l-1]),
                .parent_tone          (chain_tone[l-1]),
                .parent_metric        (chain_metric[l-1]),
                .parent_path          (chain_path[l-1]),
                .parent_real_offset   (chain_real_offset[l-1]),
                .parent_imag_offset   (chain_imag_offset[l-1]),
                .parent_target        (chain_target[l-1]),
                .parent_centre        (chain_centre[l-1]),
                .parent_product       ((l == 1) ? {high_im, high_re} : 56'd0),
                .popping_tone         (popping[l]),
                .survivor_valid       (chain_valid[l]),
                .survivor_last        (chain_last[l]),
                .survivor_tone        (chain_tone[l]),
                .survivor_metric      (chain_metric[l]),
                .survivor_path        (chain_path[l]),
                .survivor_real_offset (chain_real_offset[l]),
                .survivor_imag_offset (chain_imag_offset[l]),
                .survivor_target      (chain_target[l]),
                .survivor_centre      (chain_centre[l])
            );
        end
    endgenerate

    // Give the best leaf with its tone's fields
    wire [1:0] done = chain_tone[4];
    wire [2:0] flags = tone_flags[3*done +: 3];

    assign result_valid = chain_valid[4];
    assign result_levels = chain_path[4];
    assign result_order = tone_order[5*done +: 5];
    assign result_diagonal = tone_r[192*done +: 48];
    assign result_cfg = tone_cfg[8*done +: 8];
    assign result_index = tone_index[11*done +: 11];
    assign result_in_range = flags[0];
    assign result_last = flags[1];
    assign result_tracked = flags[2];

endmodule
