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

    localparam TW = 22;
    localparam XW = 44;

    // Decode the constellation
    wire [2:0] code = search_cfg[2:0];
    wire [2:0] shift = (code == 3'd0) ? 3'd1 : ((code == 3'd7) ? 3'd6 : code);
    wire [6:0] real_levels = 7'd1 << shift;
    wire [6:0] imag_levels = (code == 3'd0) ? 7'd1 : real_levels;

    // Multiply the top row by both halves of its reciprocal, then scale the root's targets and centre
    reg                  product_valid;
    reg signed [22:0]    product_re_low;
    reg signed [22:0]    product_re_high;
    reg signed [22:0]    product_im_low;
    reg signed [22:0]    product_im_high;
    reg [2:0]            product_shift;
    reg [XW-1:0]         product_real_bias;
    reg [XW-1:0]         product_imag_bias;
    reg [95:0]           product_z;
    reg                  root_valid;
    reg [4*2*TW-1:0]     root_target;
    reg signed [XW-1:0]  root_centre_re;
    reg signed [XW-1:0]  root_centre_im;
    wire signed [11:0]   top_re = search_z[72 +: 12];
    wire signed [11:0]   top_im = search_z[84 +: 12];
    wire signed [10:0]   top_inv_low = {1'b0, search_inv[60 +: 10]};
    wire signed [10:0]   top_inv_high = {1'b0, search_inv[70 +: 10]};
    wire signed [XW-1:0] wide_re_low = {{(XW-23){product_re_low[22]}}, product_re_low};
    wire signed [XW-1:0] wide_re_high = {{(XW-33){product_re_high[22]}}, product_re_high, 10'd0};
    wire signed [XW-1:0] wide_im_low = {{(XW-23){product_im_low[22]}}, product_im_low};
    wire signed [XW-1:0] wide_im_high = {{(XW-33){product_im_high[22]}}, product_im_high, 10'd0};

    always @(posedge clk) begin
        if (reset) begin
            product_valid <= 1'b0;
            root_valid <= 1'b0;
        end else begin
            product_valid <= search_valid;
            root_valid <= product_valid;
        end
    end

    always @(posedge clk) begin
        product_re_low <= top_re * top_inv_low;
        product_re_high <= top_re * top_inv_high;
        product_im_low <= top_im * top_inv_low;
        product_im_high <= top_im * top_inv_high;
        product_shift <= shift;
        product_real_bias <= {{(XW-31){1'b0}}, real_levels, 24'd0};
        product_imag_bias <= {{(XW-31){1'b0}}, imag_levels, 24'd0};
        product_z <= search_z;
        root_centre_re <= (wide_re_high <<< product_shift) + (wide_re_low <<< product_shift) + $signed(product_real_bias);
        root_centre_im <= (wide_im_high <<< product_shift) + (wide_im_low <<< product_shift) + $signed(product_imag_bias);
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : root
            wire signed [TW-1:0] sample_re = {{(TW-12){product_z[24*k+11]}}, product_z[24*k +: 12]};
            wire signed [TW-1:0] sample_im = {{(TW-12){product_z[24*k+23]}}, product_z[24*k+12 +: 12]};

            always @(posedge clk) begin
                root_target[2*TW*k +: TW] <= sample_re <<< product_shift;
                root_target[2*TW*k+TW +: TW] <= sample_im <<< product_shift;
            end
        end
    endgenerate

    // Chain the layers
    wire         context_valid [0:4];
    wire [191:0] context_r [0:4];
    wire [79:0]  context_inv [0:4];
    wire [7:0]   context_cfg [0:4];
    wire         chain_valid [0:4];
    wire         chain_last [0:4];
    wire [18:0]  chain_metric [0:4];
    wire [47:0]  chain_path [0:4];
    wire [175:0] chain_target [0:4];
    wire [43:0]  chain_centre_re [0:4];
    wire [43:0]  chain_centre_im [0:4];

    assign context_valid[0] = search_valid;
    assign context_r[0] = search_r;
    assign context_inv[0] = search_inv;
    assign context_cfg[0] = search_cfg;
    assign chain_valid[0] = root_valid;
    assign chain_last[0] = root_valid;
    assign chain_metric[0] = 19'd0;
    assign chain_path[0] = 48'd0;
    assign chain_target[0] = root_target;
    assign chain_centre_re[0] = root_centre_re;
    assign chain_centre_im[0] = root_centre_im;

    genvar l;
    generate
        for (l = 1; l <= 4; l = l + 1) begin : layer
            mdet_layer #(
                .LAYER     (l),
                .SURVIVORS (SURVIVORS)
            ) u_layer (
                .clk                (clk),
                .reset              (reset),
                .context_valid      (context_valid[l-1]),
                .context_r          (context_r[l-1]),
                .context_inv        (context_inv[l-1]),
                .context_cfg        (context_cfg[l-1]),
                .parent_valid       (chain_valid[l-1]),
                .parent_last        (chain_last[l-1]),
                .parent_metric      (chain_metric[l-1]),
                .parent_path        (chain_path[l-1]),
                .parent_target      (chain_target[l-1]),
                .parent_centre_re   (chain_centre_re[l-1]),
                .parent_centre_im   (chain_centre_im[l-1]),
                .next_context_valid (context_valid[l]),
                .next_context_r     (context_r[l]),
                .next_context_inv   (context_inv[l]),
                .next_context_cfg   (context_cfg[l]),
                .survivor_valid     (chain_valid[l]),
                .survivor_last      (chain_last[l]),
                .survivor_metric    (chain_metric[l]),
                .survivor_path      (chain_path[l]),
                .survivor_target    (chain_target[l]),
                .survivor_centre_re (chain_centre_re[l]),
                .survivor_centre_im (chain_centre_im[l])
            );
        end
    endgenerate

    // Queue the tone fields for the output stage
    localparam FIELDS = 5 + 48 + 8 + 11 + 3;

    reg [FIELDS-1:0] fields [0:7];
    reg [2:0]        write_pointer;
    reg [2:0]        read_pointer;

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
        end else begin
            if (search_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (chain_valid[4]) begin
                read_pointer <= read_pointer + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (search_valid) begin
            fields[write_pointer] <= {search_tracked, search_last, search_in_range, search_index, search_cfg, search_r[47:0], search_order};
        end
    end

    wire [FIELDS-1:0] head = fields[read_pointer];

    assign result_valid = chain_valid[4];
    assign result_levels = chain_path[4];
    assign result_order = head[4:0];
    assign result_diagonal = head[52:5];
    assign result_cfg = head[60:53];
    assign result_index = head[71:61];
    assign result_in_range = head[72];
    assign result_last = head[73];
    assign result_tracked = head[74];

endmodule
