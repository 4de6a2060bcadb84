// First children of the loading tone

module mdet_loader #(
    parameter DEPTH = 8,
    parameter METRIC = 19
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  clear,
    input  wire                  load_valid,
    input  wire [METRIC-1:0]     load_base,
    input  wire [15:0]           load_real,
    input  wire [15:0]           load_imag,
    input  wire [3:0]            load_parent,
    input  wire [3:0]            load_slot,
    input  wire [2*METRIC+1:0]   load_children,
    output reg  [DEPTH-1:0]      merged_valid,
    output reg  [DEPTH*METRIC-1:0] merged_metric,
    output reg  [DEPTH*4-1:0]    merged_parent,
    output reg  [DEPTH*4-1:0]    merged_slot,
    output reg  [DEPTH*(2*METRIC+2)-1:0] merged_children,
    output wire                  load_first,
    output reg  [DEPTH-1:0]      entry_valid,
    output reg  [DEPTH*4-1:0]    entry_slot
);

    reg [DEPTH*METRIC-1:0] entry_metric;
    reg [DEPTH*4-1:0]      entry_parent;
    reg [DEPTH*(2*METRIC+2)-1:0] entry_children;

    localparam CHILDREN = 2 * METRIC + 2;

    // Sum the first child's metric
    wire [METRIC-1:0] load_metric = load_base + {{(METRIC-16){1'b0}}, load_real} + {{(METRIC-16){1'b0}}, load_imag};

    // Compare on the metric alone, since a later parent loses ties; the sign of one sum of four
    // terms gives the compare without waiting for the metric.
    wire [DEPTH-1:0] ahead;

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : compare
            wire [METRIC+1:0] difference = {2'd0, load_base} + {{(METRIC-14){1'b0}}, load_real} + {{(METRIC-14){1'b0}}, load_imag}
                                           - {2'd0, entry_metric[METRIC*k +: METRIC]};
            assign ahead[k] = load_valid & (!entry_valid[k] | difference[METRIC+1]);
        end
    endgenerate

    assign load_first = ahead[0];

    // Insert by position; an entry pushed past the end can never be popped
    integer j;

    always @* begin
        for (j = 0; j < DEPTH; j = j + 1) begin
            if (ahead[j] && (j == 0 || !ahead[j-1])) begin
                merged_valid[j] = 1'b1;
                merged_metric[METRIC*j +: METRIC] = load_metric;
                merged_parent[4*j +: 4] = load_parent;
                merged_slot[4*j +: 4] = load_slot;
                merged_children[CHILDREN*j +: CHILDREN] = load_children;
            end else if (j > 0 && ahead[j-1]) begin
                merged_valid[j] = entry_valid[j-1];
                merged_metric[METRIC*j +: METRIC] = entry_metric[METRIC*(j-1) +: METRIC];
                merged_parent[4*j +: 4] = entry_parent[4*(j-1) +: 4];
                merged_slot[4*j +: 4] = entry_slot[4*(j-1) +: 4];
                merged_children[CHILDREN*j +: CHILDREN] = entry_children[CHILDREN*(j-1) +: CHILDREN];
            end else begin
                merged_valid[j] = entry_valid[j];
                merged_metric[METRIC*j +: METRIC] = entry_metric[METRIC*j +: METRIC];
                merged_parent[4*j +: 4] = entry_parent[4*j +: 4];
                merged_slot[4*j +: 4] = entry_slot[4*j +: 4];
                merged_children[CHILDREN*j +: CHILDREN] = entry_children[CHILDREN*j +: CHILDREN];
            end
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            entry_valid <= {DEPTH{1'b0}};
        end else if (load_valid) begin
            entry_valid <= merged_valid;
        end
    end

    always @(posedge clk) begin
        if (load_valid) begin
            entry_metric <= merged_metric;
            entry_parent <= merged_parent;
            entry_slot <= merged_slot;
            entry_children <= merged_children;
        end
    end

endmodule
