// Channel store

module mdet_store (
    input  wire         clk,
    input  wire         reset,

    input  wire         read_valid,
    input  wire [9:0]   read_index,
    output wire [383:0] read_word,

    input  wire         write_valid,
    output wire         write_ready,
    input  wire [9:0]   write_index,
    input  wire [383:0] write_word,

    input  wire         track_read_valid,
    output wire         track_read_ready,
    input  wire [9:0]   track_read_index,
    output reg          track_read_word_valid,
    output wire [383:0] track_read_word,

    output wire         busy
);

    // Data words leave this many cycles after read_valid
    /* verilator lint_off UNUSEDPARAM */
    localparam STORE_LATENCY = 2;
    /* verilator lint_on UNUSEDPARAM */

    // Arbitrate per bank: data read, then QR write, then tracker read
    wire read_request = read_valid && !reset;
    wire write_request = write_valid && !reset;
    wire track_request = track_read_valid && !reset;

    assign write_ready = !reset && !(read_request && (read_index[1:0] == write_index[1:0]));

    wire write_grant = write_request && write_ready;

    // Take tracker reads only in cycles without a data read, so both share one word register
    assign track_read_ready = !reset && !read_request && !(write_grant && (write_index[1:0] == track_read_index[1:0]));

    wire track_grant = track_request && track_read_ready;

    // Drive the twelve macros
    reg  [3:0]   bank_enable;
    reg  [3:0]   bank_write;
    reg  [7:0]   bank_address [0:3];
    wire [383:0] bank_data [0:3];

    integer b;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            bank_enable[b] = 1'b0;
            bank_write[b] = 1'b0;
            bank_address[b] = track_read_index[9:2];
            if (read_request && (read_index[1:0] == b[1:0])) begin
                bank_enable[b] = 1'b1;
                bank_address[b] = read_index[9:2];
            end else if (write_grant && (write_index[1:0] == b[1:0])) begin
                bank_enable[b] = 1'b1;
                bank_write[b] = 1'b1;
                bank_address[b] = write_index[9:2];
            end else if (track_grant && (track_read_index[1:0] == b[1:0])) begin
                bank_enable[b] = 1'b1;
            end
        end
    end

    genvar bank;
    genvar slice;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            for (slice = 0; slice < 3; slice = slice + 1) begin : g_slice
                mdet_sram_256x128 u_sram (
                    .clk   (clk),
                    .ce    (bank_enable[bank]),
                    .we    (bank_write[bank]),
                    .addr  (bank_address[bank]),
                    .wdata (write_word[128 * slice +: 128]),
                    .rdata (bank_data[bank][128 * slice +: 128])
                );
            end
        end
    endgenerate

    // Remember which bank answers in the next cycle
    reg       read_pending;
    reg       track_pending;
    reg [1:0] pending_bank;

    always @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            track_pending <= 1'b0;
        end else begin
            read_pending <= read_request;
            track_pending <= track_grant;
        end
    end

    always @(posedge clk) begin
        if (read_request) begin
            pending_bank <= read_index[1:0];
        end else if (track_grant) begin
            pending_bank <= track_read_index[1:0];
        end
    end

    // Register the word next to the macros
    reg [383:0] word;

    always @(posedge clk) begin
        if (read_pending || track_pending) begin
            word <= bank_data[pending_bank];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            track_read_word_valid <= 1'b0;
        end else begin
            track_read_word_valid <= track_pending;
        end
    end

    assign read_word = word;
    assign track_read_word = word;

    // Keep the clock running until the word is delivered
    assign busy = read_pending || track_pending || track_read_word_valid;

endmodule
