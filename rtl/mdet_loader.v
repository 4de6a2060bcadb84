// Loading frontier of one tone

module mdet_loader #(
    parameter DEPTH = 10,
    parameter SLOTS = 10,
    parameter WIDTH = 8
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   load_valid,
    input  wire                   load_first,
    input  wire [3:0]             load_slot,
    input  wire [18:0]            load_metric,
    input  wire                   load_next_valid,
    input  wire [18:0]            load_next_metric,
    input  wire                   load_open_valid,
    input  wire [18:0]            load_open_metric,
    input  wire [WIDTH-1:0]       load_data,
    output reg  [DEPTH-1:0]       merged_valid,
    output reg  [DEPTH*63-1:0]    merged_entries,
    output wire [SLOTS*WIDTH-1:0] slots,
    output reg  [WIDTH-1:0]       head_word
);

    // Entry: metric, slot, next child, first child of the row below
    wire [62:0] entry = {load_open_metric, load_open_valid, load_next_metric, load_next_valid, load_slot, load_metric};

    reg [DEPTH-1:0]    entry_valid;
    reg [DEPTH*63-1:0] entry_data;

    // Compare on the metric alone, since later parents lose ties
    wire [DEPTH-1:0] ahead;
    wire [DEPTH-1:0] held = load_first ? {DEPTH{1'b0}} : entry_valid;

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : compare
            assign ahead[k] = load_valid & (!held[k] | (load_metric < entry_data[63*k +: 19]));
        end
    endgenerate

    // Insert by position
    integer j;

    always @* begin
        for (j = 0; j < DEPTH; j = j + 1) begin
            if (ahead[j] && (j == 0 || !ahead[j-1])) begin
                merged_valid[j] = 1'b1;
                merged_entries[63*j +: 63] = entry;
            end else if (j > 0 && ahead[j-1]) begin
                merged_valid[j] = held[j-1];
                merged_entries[63*j +: 63] = entry_data[63*(j-1) +: 63];
            end else begin
                merged_valid[j] = held[j];
                merged_entries[63*j +: 63] = entry_data[63*j +: 63];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= {DEPTH{1'b0}};
        end else if (load_valid) begin
            entry_valid <= merged_valid;
        end
    end

    always @(posedge clk) begin
        if (load_valid) begin
            entry_data <= merged_entries;
        end
    end

    // Shift the parent tables in arrival order; parent p sits SLOTS-1-p deep at the last parent
    generate
        if (SLOTS > 1) begin : chain
            reg [(SLOTS-1)*WIDTH-1:0] shift;
            integer i;

            always @(posedge clk) begin
                shift[WIDTH-1:0] <= load_data;
                for (i = 1; i < SLOTS - 1; i = i + 1) begin
                    shift[WIDTH*i +: WIDTH] <= shift[WIDTH*(i-1) +: WIDTH];
                end
            end

            for (k = 0; k < SLOTS - 1; k = k + 1) begin : order
                assign slots[WIDTH*k +: WIDTH] = shift[WIDTH*(SLOTS-2-k) +: WIDTH];
            end

            assign slots[WIDTH*(SLOTS-1) +: WIDTH] = load_data;
        end else begin : single
            assign slots = load_data;
        end
    endgenerate

    // Give the tables of the parent that heads the frontier after this cycle
    wire [3:0] head_slot = entry_data[19 +: 4];
    integer    h;

    always @* begin
        head_word = {WIDTH{1'b0}};
        for (h = 0; h < SLOTS; h = h + 1) begin
            head_word = head_word | ({WIDTH{head_slot == h[3:0]}} & slots[WIDTH*h +: WIDTH]);
        end
        if (ahead[0]) begin
            head_word = load_data;
        end
    end

endmodule
