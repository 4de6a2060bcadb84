// Sorted frontier of the popping tone

module mdet_frontier #(
    parameter DEPTH = 8,
    parameter METRIC = 19,
    parameter TABLE = 64
) (
    input  wire                    clk,
    input  wire                    reset,
    input  wire                    swap,
    input  wire [DEPTH-1:0]        swap_valid,
    input  wire [DEPTH*METRIC-1:0] swap_metric,
    input  wire [DEPTH*4-1:0]      swap_parent,
    input  wire [DEPTH*4-1:0]      swap_slot,
    input  wire [DEPTH*2-1:0]      swap_row,
    input  wire [DEPTH*2-1:0]      swap_column,
    input  wire [DEPTH*(2*METRIC+2)-1:0] swap_children,
    input  wire [TABLE-1:0]        swap_table,
    input  wire [TABLE-1:0]        second_table,
    input  wire [5:0]              swap_steps,
    input  wire [5:0]              first_steps,
    input  wire [5:0]              second_steps,
    input  wire [23:0]             rest_offsets,
    input  wire                    pop,
    input  wire [DEPTH-1:0]        keep,
    input  wire [2*METRIC+1:0]     first_children,
    input  wire [2*METRIC+1:0]     second_children,
    output wire                    head_valid,
    output wire [METRIC-1:0]       head_metric,
    output wire [3:0]              head_parent,
    output wire [3:0]              head_slot,
    output wire [1:0]              head_row,
    output wire [1:0]              head_column,
    output reg  [TABLE-1:0]        head_table,
    output reg  [5:0]              head_steps,
    output reg  [DEPTH-1:0]        entry_valid,
    output reg  [DEPTH*4-1:0]      entry_slot
);

    // A parent keeps one entry per open row, keyed (metric, parent, row), so the least entry is the
    // least next child over all parents, as each parent's own child generator would give. Each entry
    // carries the metrics of its next child in the row and of the first child of the row below, so
    // that a pop compares registered metrics only.
    localparam CHILDREN = 2 * METRIC + 2;

    reg [DEPTH*CHILDREN-1:0] entry_children;
    reg [DEPTH*METRIC-1:0] entry_metric;
    reg [DEPTH*4-1:0]      entry_parent;
    reg [DEPTH*2-1:0]      entry_row;
    reg [DEPTH*2-1:0]      entry_column;

    assign head_valid = entry_valid[0];
    assign head_metric = entry_metric[METRIC-1:0];
    assign head_parent = entry_parent[3:0];
    assign head_slot = entry_slot[3:0];
    assign head_row = entry_row[1:0];
    assign head_column = entry_column[1:0];

    // Shift out the head
    wire [DEPTH-1:0]        rest_valid = {1'b0, entry_valid[DEPTH-1:1]};
    wire [DEPTH*METRIC-1:0] rest_metric = {{METRIC{1'b0}}, entry_metric[DEPTH*METRIC-1:METRIC]};
    wire [DEPTH*4-1:0]      rest_parent = {4'd0, entry_parent[DEPTH*4-1:4]};
    wire [DEPTH*4-1:0]      rest_slot = {4'd0, entry_slot[DEPTH*4-1:4]};
    wire [DEPTH*2-1:0]      rest_row = {2'd0, entry_row[DEPTH*2-1:2]};
    wire [DEPTH*2-1:0]      rest_column = {2'd0, entry_column[DEPTH*2-1:2]};
    wire [DEPTH*CHILDREN-1:0] rest_children = {{CHILDREN{1'b0}}, entry_children[DEPTH*CHILDREN-1:CHILDREN]};

    // Read the head's children
    wire              next_valid = entry_children[0];
    wire [METRIC-1:0] next_metric = entry_children[1 +: METRIC];
    wire              open_valid = entry_children[METRIC+1];
    wire [METRIC-1:0] open_metric = entry_children[METRIC+2 +: METRIC];

    // Compare both children of the head with every remaining entry
    wire             first_valid = head_valid & next_valid;
    wire             second_valid = head_valid & open_valid;
    wire [1:0]       open_row = head_row + 2'd1;
    wire [1:0]       next_column = head_column + 2'd1;
    wire [DEPTH-1:0] first_before;
    wire [DEPTH-1:0] second_before;
    wire             first_leads = first_valid & (!second_valid | (next_metric <= open_metric));

    wire [METRIC+5:0] first_key = {next_metric, head_parent, head_row};
    wire [METRIC+5:0] second_key = {open_metric, head_parent, open_row};

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : compare
            wire [METRIC+5:0] key = {rest_metric[METRIC*k +: METRIC], rest_parent[4*k +: 4], rest_row[2*k +: 2]};
            assign first_before[k] = first_valid & (!rest_valid[k] | (first_key < key));
            assign second_before[k] = second_valid & (!rest_valid[k] | (second_key < key));
        end
    endgenerate

    // Merge by position
    reg [DEPTH-1:0]        merged_valid;
    reg [DEPTH*METRIC-1:0] merged_metric;
    reg [DEPTH*4-1:0]      merged_parent;
    reg [DEPTH*4-1:0]      merged_slot;
    reg [DEPTH*2-1:0]      merged_row;
    reg [DEPTH*2-1:0]      merged_column;
    reg [DEPTH*CHILDREN-1:0] merged_children;
    reg                    take_own;
    reg                    take_one_back;
    reg                    take_two_back;
    reg                    take_first;
    reg                    take_second;
    integer                j;

    always @* begin
        for (j = 0; j < DEPTH; j = j + 1) begin
            take_own = !first_before[j] & !second_before[j];
            take_one_back = (j >= 1) && (first_before[j-1] ^ second_before[j-1]);
            take_two_back = (j >= 2) && (first_before[j-2] & second_before[j-2]);
            if (first_leads) begin
                take_first = first_before[j] & ((j == 0) || !first_before[j-1]);
                take_second = (j >= 1) && second_before[j-1] && ((j == 1) || !second_before[j-2]);
            end else begin
                take_second = second_before[j] & ((j == 0) || !second_before[j-1]);
                take_first = (j >= 1) && first_before[j-1] && ((j == 1) || !first_before[j-2]);
            end
            merged_valid[j] = 1'b0;
            merged_metric[METRIC*j +: METRIC] = {METRIC{1'b0}};
            merged_parent[4*j +: 4] = 4'd0;
            merged_slot[4*j +: 4] = 4'd0;
            merged_row[2*j +: 2] = 2'd0;
            merged_column[2*j +: 2] = 2'd0;
            merged_children[CHILDREN*j +: CHILDREN] = {CHILDREN{1'b0}};
            if (take_own) begin
                merged_valid[j] = rest_valid[j];
                merged_metric[METRIC*j +: METRIC] = rest_metric[METRIC*j +: METRIC];
                merged_parent[4*j +: 4] = rest_parent[4*j +: 4];
                merged_slot[4*j +: 4] = rest_slot[4*j +: 4];
                merged_row[2*j +: 2] = rest_row[2*j +: 2];
                merged_column[2*j +: 2] = rest_column[2*j +: 2];
                merged_children[CHILDREN*j +: CHILDREN] = rest_children[CHILDREN*j +: CHILDREN];
            end
            if (take_one_back) begin
                merged_valid[j] = rest_valid[j-1];
                merged_metric[METRIC*j +: METRIC] = rest_metric[METRIC*(j-1) +: METRIC];
                merged_parent[4*j +: 4] = rest_parent[4*(j-1) +: 4];
                merged_slot[4*j +: 4] = rest_slot[4*(j-1) +: 4];
                merged_row[2*j +: 2] = rest_row[2*(j-1) +: 2];
                merged_column[2*j +: 2] = rest_column[2*(j-1) +: 2];
                merged_children[CHILDREN*j +: CHILDREN] = rest_children[CHILDREN*(j-1) +: CHILDREN];
            end
            if (take_two_back) begin
                merged_valid[j] = rest_valid[j-2];
                merged_metric[METRIC*j +: METRIC] = rest_metric[METRIC*(j-2) +: METRIC];
                merged_parent[4*j +: 4] = rest_parent[4*(j-2) +: 4];
                merged_slot[4*j +: 4] = rest_slot[4*(j-2) +: 4];
                merged_row[2*j +: 2] = rest_row[2*(j-2) +: 2];
                merged_column[2*j +: 2] = rest_column[2*(j-2) +: 2];
                merged_children[CHILDREN*j +: CHILDREN] = rest_children[CHILDREN*(j-2) +: CHILDREN];
            end
            if (take_first) begin
                merged_valid[j] = 1'b1;
                merged_metric[METRIC*j +: METRIC] = next_metric;
                merged_parent[4*j +: 4] = head_parent;
                merged_slot[4*j +: 4] = head_slot;
                merged_row[2*j +: 2] = head_row;
                merged_column[2*j +: 2] = next_column;
                merged_children[CHILDREN*j +: CHILDREN] = first_children;
            end
            if (take_second) begin
                merged_valid[j] = 1'b1;
                merged_metric[METRIC*j +: METRIC] = open_metric;
                merged_parent[4*j +: 4] = head_parent;
                merged_slot[4*j +: 4] = head_slot;
                merged_row[2*j +: 2] = open_row;
                merged_column[2*j +: 2] = 2'd0;
                merged_children[CHILDREN*j +: CHILDREN] = second_children;
            end
        end
    end

    // Keep the table of the head's parent; a new head is either a child of the old one or the second entry
    wire child_leads = first_before[0] | second_before[0];

    always @(posedge clk) begin
        if (swap) begin
            head_table <= swap_table;
        end else if (pop && !child_leads) begin
            head_table <= second_table;
        end
    end

    // Keep the head's rank offsets, so that the next layer reads them without the table multiplexer
    wire [5:0] rest_steps = {rest_offsets[12+3*rest_column[1:0] +: 3], rest_offsets[3*rest_row[1:0] +: 3]};

    always @(posedge clk) begin
        if (swap) begin
            head_steps <= swap_steps;
        end else if (pop) begin
            if (first_leads && first_before[0]) begin
                head_steps <= first_steps;
            end else if (!first_leads && second_before[0]) begin
                head_steps <= second_steps;
            end else begin
                head_steps <= rest_steps;
            end
        end
    end

    // Take the loaded tone at the swap
    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= {DEPTH{1'b0}};
        end else if (swap) begin
            entry_valid <= swap_valid;
        end else if (pop) begin
            entry_valid <= merged_valid & keep;
        end
    end

    always @(posedge clk) begin
        if (swap) begin
            entry_metric <= swap_metric;
            entry_parent <= swap_parent;
            entry_slot <= swap_slot;
            entry_row <= swap_row;
            entry_column <= swap_column;
            entry_children <= swap_children;
        end else if (pop) begin
            entry_metric <= merged_metric;
            entry_parent <= merged_parent;
            entry_slot <= merged_slot;
            entry_row <= merged_row;
            entry_column <= merged_column;
            entry_children <= merged_children;
        end
    end

endmodule
