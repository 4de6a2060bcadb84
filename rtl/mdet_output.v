// Decision output stage

module mdet_output (
    input  wire        clk,
    input  wire        reset,
    input  wire        result_valid,
    input  wire [47:0] result_levels,
    input  wire [4:0]  result_order,
    input  wire [47:0] result_diagonal,
    // Only the constellation and the stored tone index are needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  result_cfg,
    input  wire [10:0] result_index,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        result_in_range,
    input  wire        result_last,
    input  wire        result_tracked,
    output wire        dec_valid,
    input  wire        dec_ready,
    output wire [79:0] dec_data,
    output wire        dec_last,
    output reg         decision_valid,
    output reg  [9:0]  decision_index,
    output reg  [47:0] decision_data,
    output reg         credit_return
);

    // Decode the column order
    wire [7:0] stream;

    mdet_order_decode order_decode (
        .code   (result_order),
        .stream (stream)
    );

    // Place indices and gains by stream
    wire [2:0]  code = result_cfg[2:0];
    wire [2:0]  shift = (code == 3'd0) ? 3'd1 : ((code == 3'd7) ? 3'd6 : code);
    reg  [47:0] indices;
    reg  [31:0] gains;
    reg  [11:0] index;
    integer     s;
    integer     t;

    // Pick each stream's column without indexed writes, which not every reader builds alike
    always @* begin
        indices = 48'd0;
        gains = 32'd0;
        for (s = 0; s < 4; s = s + 1) begin
            index = {6'd0, result_levels[12*s +: 6]} | ({6'd0, result_levels[12*s+6 +: 6]} << shift);
            for (t = 0; t < 4; t = t + 1) begin
                if (stream[2*s +: 2] == t[1:0]) begin
                    indices[12*t +: 12] = index;
                    gains[8*t +: 8] = result_diagonal[12*s+3 +: 8];
                end
            end
        end
        if (!result_in_range) begin
            indices = 48'd0;
            gains = 32'd0;
        end
    end

    // Hold the head decision in the port register
    wire [80:0] word = {result_last, gains, indices};
    reg         head_valid;
    reg [80:0]  head_data;
    wire        take = head_valid & dec_ready;
    wire        advance = take | !head_valid;

    // Queue seven more behind it; dec_ready reaches only the head enable and the pointers
    localparam [2:0] BEHIND = 3'd7;
    localparam [2:0] LAST = 3'd6;

    reg [81*BEHIND-1:0] queue;
    reg [2:0]           read_pointer;
    reg [2:0]           write_pointer;
    reg [2:0]           count;
    wire                empty = count == 3'd0;
    wire                bypass = empty & advance;
    wire                push = result_valid & !bypass & (count != BEHIND);
    wire                pull = advance & !empty;
    wire [2:0]          read_next = (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
    wire [2:0]          write_next = (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
    reg [80:0]          queued;
    integer             e;

    always @* begin
        queued = 81'd0;
        for (e = 0; e < BEHIND; e = e + 1) begin
            queued = queued | ({81{read_pointer == e[2:0]}} & queue[81*e +: 81]);
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < BEHIND; e = e + 1) begin
            if (result_valid && write_pointer == e[2:0]) begin
                queue[81*e +: 81] <= word;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 3'd0;
        end else begin
            if (advance) begin
                head_valid <= !empty | result_valid;
            end
            if (pull) begin
                read_pointer <= read_next;
            end
            if (push) begin
                write_pointer <= write_next;
            end
            count <= count + {2'd0, push} - {2'd0, pull};
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            head_data <= empty ? word : queued;
        end
    end

    assign dec_valid = head_valid;
    assign dec_data = head_data[79:0];
    assign dec_last = head_data[80];

    // Return a credit for each decision taken
    always @(posedge clk) begin
        if (reset) begin
            credit_return <= 1'b0;
            decision_valid <= 1'b0;
        end else begin
            credit_return <= take;
            decision_valid <= result_valid & result_tracked;
        end
    end

    // Send the decisions of a tracked tone to the tracker
    always @(posedge clk) begin
        if (result_valid & result_tracked) begin
            decision_index <= result_index[9:0];
            decision_data <= indices;
        end
    end

endmodule
