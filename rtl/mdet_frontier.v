// Sorted frontier of one tone

module mdet_frontier #(
    parameter DEPTH = 10,
    parameter SLOTS = 10,
    parameter PAYLOAD = 8,
    parameter WIDTH = 164 + PAYLOAD
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               swap,
    input  wire [DEPTH-1:0]   swap_valid,
    input  wire [DEPTH*63-1:0] swap_entries,
    input  wire [SLOTS*WIDTH-1:0] swap_slots,
    input  wire [WIDTH-1:0]   swap_head_word,
    input  wire               pop,
    input  wire [2:0]         real_count,
    input  wire [2:0]         imag_count,
    output wire               head_valid,
    output wire [18:0]        head_metric,
    output wire [2:0]         head_real_offset,
    output wire [2:0]         head_imag_offset,
    output reg  [PAYLOAD-1:0] head_payload
);

    // A parent keeps one entry per open row of its children, so the least (metric, slot, row) here is
    // the least next child over all parents, as a per-parent child generator would give.

    // Entry fields
    localparam DATA = 73;
    localparam METRIC = 0;
    localparam SLOT = 19;
    localparam ROW = 23;
    localparam COLUMN = 25;
    localparam REAL_OFFSET = 27;
    localparam IMAG_OFFSET = 30;
    localparam NEXT_VALID = 33;
    localparam NEXT_METRIC = 34;
    localparam OPEN_VALID = 53;
    localparam OPEN_METRIC = 54;

    reg [DEPTH-1:0]      entry_valid;
    reg [DEPTH*DATA-1:0] entry_data;

    // Parent tables: row sums, imaginary distances, offsets, payload
    reg [SLOTS*WIDTH-1:0] slot;

    wire [DATA-1:0] head = entry_data[DATA-1:0];
    wire [3:0]      head_slot = head[SLOT +: 4];
    wire [1:0]      head_row = head[ROW +: 2];
    wire [1:0]      head_column = head[COLUMN +: 2];

    assign head_valid = entry_valid[0];
    assign head_metric = head[METRIC +: 19];
    assign head_real_offset = head[REAL_OFFSET +: 3];
    assign head_imag_offset = head[IMAG_OFFSET +: 3];

    // Select the head's slot
    // Keep the head parent's tables in a register: a new head is either the second entry or a child of the old head
    reg [WIDTH-1:0] table_word;
    reg [WIDTH-1:0] second_word;
    wire [3:0]      second_slot = entry_data[DATA+SLOT +: 4];
    integer         i;

    always @* begin
        second_word = {WIDTH{1'b0}};
        for (i = 0; i < SLOTS; i = i + 1) begin
            second_word = second_word | ({WIDTH{second_slot == i[3:0]}} & slot[WIDTH*i +: WIDTH]);
        end
    end

    wire [75:0] row_sum = table_word[75:0];
    wire [63:0] imag_distance = table_word[139:76];
    wire [11:0] real_offset = table_word[151:140];
    wire [11:0] imag_offset = table_word[163:152];

    always @* begin
        head_payload = table_word[WIDTH-1 -: PAYLOAD];
    end

    // Build the next child in the head's row
    wire [1:0]  next_column = head_column + 2'd1;
    wire [2:0]  after_next_column = {1'b0, head_column} + 3'd2;
    wire [18:0] next_next_metric = row_sum[19*head_row +: 19] + {3'd0, imag_distance[16*after_next_column[1:0] +: 16]};
    wire [DATA-1:0] next_entry;

    assign next_entry[METRIC +: 19] = head[NEXT_METRIC +: 19];
    assign next_entry[SLOT +: 4] = head_slot;
    assign next_entry[ROW +: 2] = head_row;
    assign next_entry[COLUMN +: 2] = next_column;
    assign next_entry[REAL_OFFSET +: 3] = head[REAL_OFFSET +: 3];
    assign next_entry[IMAG_OFFSET +: 3] = imag_offset[3*next_column +: 3];
    assign next_entry[NEXT_VALID] = after_next_column < imag_count;
    assign next_entry[NEXT_METRIC +: 19] = next_next_metric;
    assign next_entry[OPEN_VALID] = 1'b0;
    assign next_entry[OPEN_METRIC +: 19] = 19'd0;

    // Build the first child of the row below
    wire [1:0]  open_row = head_row + 2'd1;
    wire [2:0]  after_open_row = {1'b0, head_row} + 3'd2;
    wire [18:0] open_next_metric = row_sum[19*open_row +: 19] + {3'd0, imag_distance[31:16]};
    wire [18:0] open_open_metric = row_sum[19*after_open_row[1:0] +: 19] + {3'd0, imag_distance[15:0]};
    wire [DATA-1:0] open_entry;

    assign open_entry[METRIC +: 19] = head[OPEN_METRIC +: 19];
    assign open_entry[SLOT +: 4] = head_slot;
    assign open_entry[ROW +: 2] = open_row;
    assign open_entry[COLUMN +: 2] = 2'd0;
    assign open_entry[REAL_OFFSET +: 3] = real_offset[3*open_row +: 3];
    assign open_entry[IMAG_OFFSET +: 3] = 3'd0;
    assign open_entry[NEXT_VALID] = imag_count > 3'd1;
    assign open_entry[NEXT_METRIC +: 19] = open_next_metric;
    assign open_entry[OPEN_VALID] = after_open_row < real_count;
    assign open_entry[OPEN_METRIC +: 19] = open_open_metric;

    // Choose the two insertions
    wire            first_valid = entry_valid[0] & head[NEXT_VALID];
    wire [DATA-1:0] first_data = next_entry;
    wire            second_valid = pop & entry_valid[0] & head[OPEN_VALID];
    wire [DATA-1:0] second_data = open_entry;

    // Shift out the head
    wire [DEPTH-1:0]      queue_valid = {1'b0, entry_valid[DEPTH-1:1]};
    wire [DEPTH*DATA-1:0] queue_data = {{DATA{1'b0}}, entry_data[DEPTH*DATA-1:DATA]};

    // Compare both insertions with every entry on (metric, slot, row)
    wire [DEPTH-1:0] first_before;
    wire [DEPTH-1:0] second_before;
    wire [24:0]      first_key = {first_data[METRIC +: 19], first_data[SLOT +: 4], first_data[ROW +: 2]};
    wire [24:0]      second_key = {second_data[METRIC +: 19], second_data[SLOT +: 4], second_data[ROW +: 2]};
    wire             first_leads = first_valid & (!second_valid | (first_key < second_key));

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : compare
            wire [24:0] key = {queue_data[DATA*k+METRIC +: 19], queue_data[DATA*k+SLOT +: 4], queue_data[DATA*k+ROW +: 2]};
            assign first_before[k] = first_valid & (!queue_valid[k] | (first_key < key));
            assign second_before[k] = second_valid & (!queue_valid[k] | (second_key < key));
        end
    endgenerate

    // Merge by position
    reg [DEPTH-1:0]      merged_valid;
    reg [DEPTH*DATA-1:0] merged_data;
    reg                  take_own;
    reg                  take_one_back;
    reg                  take_two_back;
    reg                  take_first;
    reg                  take_second;
    reg [DATA-1:0]       word;
    reg                  word_valid;
    integer j;

    always @* begin
        merged_valid = {DEPTH{1'b0}};
        merged_data = {DEPTH*DATA{1'b0}};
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
            word = {DATA{1'b0}};
            word_valid = 1'b0;
            if (take_own) begin
                word = word | queue_data[DATA*j +: DATA];
                word_valid = word_valid | queue_valid[j];
            end
            if (take_one_back) begin
                word = word | queue_data[DATA*(j-1) +: DATA];
                word_valid = word_valid | queue_valid[j-1];
            end
            if (take_two_back) begin
                word = word | queue_data[DATA*(j-2) +: DATA];
                word_valid = word_valid | queue_valid[j-2];
            end
            if (take_first) begin
                word = word | first_data;
                word_valid = 1'b1;
            end
            if (take_second) begin
                word = word | second_data;
                word_valid = 1'b1;
            end
            merged_valid[j] = word_valid;
            merged_data[DATA*j +: DATA] = word;
        end
    end

    // Take the loaded tone at the swap
    reg [DEPTH*DATA-1:0] loaded_data;
    integer              n;

    always @* begin
        for (n = 0; n < DEPTH; n = n + 1) begin
            loaded_data[DATA*n+METRIC +: 19] = swap_entries[63*n +: 19];
            loaded_data[DATA*n+SLOT +: 4] = swap_entries[63*n+19 +: 4];
            loaded_data[DATA*n+ROW +: 2] = 2'd0;
            loaded_data[DATA*n+COLUMN +: 2] = 2'd0;
            loaded_data[DATA*n+REAL_OFFSET +: 3] = 3'd0;
            loaded_data[DATA*n+IMAG_OFFSET +: 3] = 3'd0;
            loaded_data[DATA*n+NEXT_VALID] = swap_entries[63*n+23];
            loaded_data[DATA*n+NEXT_METRIC +: 19] = swap_entries[63*n+24 +: 19];
            loaded_data[DATA*n+OPEN_VALID] = swap_entries[63*n+43];
            loaded_data[DATA*n+OPEN_METRIC +: 19] = swap_entries[63*n+44 +: 19];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= {DEPTH{1'b0}};
        end else if (swap) begin
            entry_valid <= swap_valid;
        end else if (pop) begin
            entry_valid <= merged_valid;
        end
    end

    always @(posedge clk) begin
        if (swap) begin
            entry_data <= loaded_data;
            slot <= swap_slots;
            table_word <= swap_head_word;
        end else if (pop) begin
            entry_data <= merged_data;
            if (!first_before[0] && !second_before[0]) begin
                table_word <= second_word;
            end
        end
    end

endmodule
