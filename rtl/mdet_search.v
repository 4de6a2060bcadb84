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

    // Register the top row's sample and reciprocal, then multiply the sample by the reciprocal
    wire [2:0]         code = search_cfg[2:0];
    wire [2:0]         shift = (code == 3'd0) ? 3'd1 : ((code == 3'd7) ? 3'd6 : code);
    reg                taken_valid;
    reg [1:0]          taken_tone;
    reg [2:0]          taken_cfg;
    reg signed [11:0]  top_re;
    reg signed [11:0]  top_im;
    reg [19:0]         top_inv;
    reg signed [17:0]  scaled_re;
    reg signed [17:0]  scaled_im;

    always @(posedge clk) begin
        if (reset) begin
            taken_valid <= 1'b0;
        end else begin
            taken_valid <= search_valid;
        end
    end

    always @(posedge clk) begin
        taken_tone <= write_tone;
        taken_cfg <= code;
        top_re <= search_z[72 +: 12];
        top_im <= search_z[84 +: 12];
        top_inv <= search_inv[60 +: 20];
        scaled_re <= {{6{search_z[83]}}, search_z[72 +: 12]} <<< shift;
        scaled_im <= {{6{search_z[95]}}, search_z[84 +: 12]} <<< shift;
    end

    // Bias the product so that the layer only shifts it: the centre is
    // ((z * inv) + (levels << (24 - shift))) << shift
    wire [32:0]        bias_re = 33'd1 << 24;
    wire [32:0]        bias_im = (taken_cfg == 3'd0) ? 33'd1 << 23 : 33'd1 << 24;
    reg                root_valid;
    reg [1:0]          root_tone;
    reg [2:0]          root_cfg;
    reg signed [32:0]  product_re;
    reg signed [32:0]  product_im;
    reg signed [17:0]  target_re;
    reg signed [17:0]  target_im;

    always @(posedge clk) begin
        if (reset) begin
            root_valid <= 1'b0;
        end else begin
            root_valid <= taken_valid;
        end
    end

    always @(posedge clk) begin
        root_tone <= taken_tone;
        root_cfg <= taken_cfg;
        product_re <= top_re * $signed({1'b0, top_inv}) + $signed(bias_re);
        product_im <= top_im * $signed({1'b0, top_inv}) + $signed(bias_im);
        target_re <= scaled_re;
        target_im <= scaled_im;
    end

    // Chain the layers
    wire        chain_valid [0:4];
    wire        chain_last [0:4];
    wire [1:0]  chain_tone [0:4];
    wire [2:0]  chain_cfg [0:4];
    wire [18:0] chain_metric [0:4];
    wire [47:0] chain_path [0:4];
    wire [2:0]  chain_real_offset [0:4];
    wire [2:0]  chain_imag_offset [0:4];
    wire [41:0] chain_target [0:4];
    wire [73:0] chain_centre [0:4];
    wire [1:0]  ahead [0:4];
    wire        swapping [0:4];
    wire        chain_direct [0:4];
    wire [41:0] chain_direct_target [0:4];
    wire [73:0] chain_direct_centre [0:4];

    assign chain_valid[0] = root_valid;
    assign chain_last[0] = root_valid;
    assign chain_tone[0] = root_tone;
    assign chain_cfg[0] = root_cfg;
    assign chain_metric[0] = 19'd0;
    assign chain_path[0] = 48'd0;
    assign chain_real_offset[0] = 3'd0;
    assign chain_imag_offset[0] = 3'd0;
    assign chain_target[0] = {{3{target_im[17]}}, target_im, {3{target_re[17]}}, target_re};
    assign chain_centre[0] = {{4{product_im[32]}}, product_im, {4{product_re[32]}}, product_re};
    assign ahead[0] = root_tone;
    assign swapping[0] = 1'b0;
    assign chain_direct[0] = 1'b0;
    assign chain_direct_target[0] = 42'd0;
    assign chain_direct_centre[0] = 74'd0;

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
                .prior_tone           (ahead[l-1]),
                .prior_swap           (swapping[l-1]),
                .parent_valid         (chain_valid[l-1]),
                .parent_last          (chain_last[l-1]),
                .parent_tone          (chain_tone[l-1]),
                .parent_cfg           (chain_cfg[l-1]),
                .parent_metric        (chain_metric[l-1]),
                .parent_path          (chain_path[l-1]),
                .parent_real_offset   (chain_real_offset[l-1]),
                .parent_imag_offset   (chain_imag_offset[l-1]),
                .parent_target        (chain_target[l-1]),
                .parent_centre        (chain_centre[l-1]),
                .parent_direct        (chain_direct[l-1]),
                .parent_direct_target (chain_direct_target[l-1]),
                .parent_direct_centre (chain_direct_centre[l-1]),
                .ahead_tone           (ahead[l]),
                .swap                 (swapping[l]),
                .survivor_valid       (chain_valid[l]),
                .survivor_last        (chain_last[l]),
                .survivor_tone        (chain_tone[l]),
                .survivor_cfg         (chain_cfg[l]),
                .survivor_metric      (chain_metric[l]),
                .survivor_path        (chain_path[l]),
                .survivor_real_offset (chain_real_offset[l]),
                .survivor_imag_offset (chain_imag_offset[l]),
                .survivor_target      (chain_target[l]),
                .survivor_centre      (chain_centre[l]),
                .survivor_direct      (chain_direct[l]),
                .direct_target        (chain_direct_target[l]),
                .direct_centre        (chain_direct_centre[l])
            );
        end
    endgenerate

    // Register the best leaf with its tone's fields
    wire [1:0] done = chain_tone[4];
    wire [2:0] flags = tone_flags[3*done +: 3];
    reg        done_valid;
    reg [47:0] done_levels;
    reg [4:0]  done_order;
    reg [47:0] done_diagonal;
    reg [7:0]  done_cfg;
    reg [10:0] done_index;
    reg [2:0]  done_flags;

    always @(posedge clk) begin
        if (reset) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= chain_valid[4];
        end
    end

    always @(posedge clk) begin
        done_levels <= chain_path[4];
        done_order <= tone_order[5*done +: 5];
        done_diagonal <= tone_r[192*done +: 48];
        done_cfg <= tone_cfg[8*done +: 8];
        done_index <= tone_index[11*done +: 11];
        done_flags <= flags;
    end

    assign result_valid = done_valid;
    assign result_levels = done_levels;
    assign result_order = done_order;
    assign result_diagonal = done_diagonal;
    assign result_cfg = done_cfg;
    assign result_index = done_index;
    assign result_in_range = done_flags[0];
    assign result_last = done_flags[1];
    assign result_tracked = done_flags[2];

endmodule
