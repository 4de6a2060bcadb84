// Tone input stage

module mdet_input (
    input  wire         clk,
    input  wire         reset,

    input  wire         tone_valid,
    output wire         tone_ready,
    input  wire [95:0]  tone_data,
    input  wire         tone_train,
    input  wire         tone_first,
    input  wire         tone_last,

    input  wire         config_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]   config_word,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg          train_valid,
    input  wire         train_ready,
    output reg  [9:0]   train_index,
    output reg  [383:0] train_h,
    input  wire         train_pending,

    output reg          read_valid,
    output wire [9:0]   read_index,

    output wire         data_valid,
    output reg  [10:0]  data_index,
    output reg  [95:0]  data_y,
    output reg  [7:0]   data_cfg,
    output reg          data_in_range,
    output reg          data_last,
    output reg          data_tracked,

    output reg          track_valid,
    output wire [9:0]   track_index,
    output wire [95:0]  track_y,
    output wire [7:0]   track_cfg,
    output reg  [7:0]   track_symbol,

    input  wire         track_full,
    input  wire         track_busy,
    input  wire         track_oldest_valid,
    input  wire [9:0]   track_oldest_index,
    input  wire [7:0]   track_oldest_symbol,
    input  wire [1:0]   track_symbols_in_flight,

    input  wire         credit_return,

    output reg          count_symbol,
    output reg          count_field,
    output reg  [1:0]   count_error,

    output wire         busy
);

    localparam AFTER_LAST = 2'd0;
    localparam DISCARD    = 2'd1;
    localparam IN_FIELD   = 2'd2;
    localparam IN_SYMBOL  = 2'd3;

    localparam [10:0] TONES = 11'd1024;
    localparam [7:0]  RESET_CFG = {1'b1, 4'd4, 3'd3};

    // Framing state
    reg  [1:0]   mode;
    reg  [1:0]   column;
    reg  [10:0]  tone;
    reg  [10:0]  tone_limit;
    reg  [7:0]   symbol;
    reg  [7:0]   symbol_tag;
    reg  [7:0]   symbol_cfg;
    reg          symbol_tracking;
    reg  [287:0] columns;

    // Admission state
    reg  [3:0]   slot_timer;
    reg  [3:0]   credits;

    // Select the configuration the next symbol takes over
    wire [7:0] core_cfg = config_valid ? {config_word[8], config_word[7:4], config_word[2:0]} : RESET_CFG;

    // Block the rest of a completed tone's slot
    wire tone_open = (mode == IN_FIELD) && (column != 2'd0);
    wire slot_blocked = (slot_timer != 4'd0) && !tone_open;

    // Ordering waits shared by every data beat
    wire credit_full = credits[3];
    wire wait_training = train_valid || train_pending;
    wire data_blocked = slot_blocked || credit_full || wait_training;

    // Waits of a data beat that starts a symbol, for which every update in flight is earlier
    wire first_limit_zero = (mode == IN_FIELD) || (tone_limit == 11'd0);
    wire first_tracked = core_cfg[7] && !first_limit_zero && (symbol[1:0] == 2'd0);
    wire first_wait_symbols = track_symbols_in_flight[1];
    wire first_wait_update = track_oldest_valid && (track_oldest_index == 10'd0);
    wire ready_data_first = !data_blocked && !first_wait_symbols && !first_wait_update && !(first_tracked && track_full);

    // Waits of a data beat within a symbol
    wire earlier_oldest = track_oldest_valid && (track_oldest_symbol != symbol_tag);
    wire next_wait_symbols = (track_symbols_in_flight == 2'd3) || ((track_symbols_in_flight == 2'd2) && !symbol_tracking);
    wire next_in_range = tone < tone_limit;
    wire next_tracked = symbol_cfg[7] && next_in_range && (tone[1:0] == symbol[1:0]);
    wire next_wait_update = earlier_oldest && ({1'b0, track_oldest_index} <= tone);
    wire ready_data_next = !data_blocked && !next_wait_symbols && !next_wait_update && !(next_tracked && track_full);

    // Waits of a training beat
    wire ready_train_first = !slot_blocked && !track_busy && !track_valid;
    wire ready_column = !slot_blocked && ((column != 2'd3) || !train_valid);

    // Choose by the offered beat's flags alone, which keeps the input-to-output path short
    reg ready_train_next;
    reg ready_data_other;

    always @(*) begin
        case (mode)
            IN_FIELD: begin
                ready_train_next = ready_column;
                ready_data_other = !slot_blocked;
            end
            IN_SYMBOL: begin
                ready_train_next = ready_data_next;
                ready_data_other = ready_data_next;
            end
            default: begin
                ready_train_next = !slot_blocked;
                ready_data_other = !slot_blocked;
            end
        endcase
    end

    wire ready_by_beat = tone_first ? (tone_train ? ready_train_first : ready_data_first)
                                    : (tone_train ? ready_train_next : ready_data_other);

    assign tone_ready = ready_by_beat && !reset;

    wire accept = tone_valid && tone_ready;

    // Resolve the beat against the framing state
    wire       reject_unfinished = tone_first && (mode == IN_FIELD);
    wire [1:0] beat_mode = tone_first ? (tone_train ? IN_FIELD : IN_SYMBOL) : mode;
    wire [1:0] beat_column = tone_first ? 2'd0 : column;
    wire [10:0] beat_tone = tone_first ? 11'd0 : tone;
    wire [10:0] beat_limit = (tone_first && (tone_train || (mode == IN_FIELD))) ? 11'd0 : tone_limit;
    wire [7:0]  beat_cfg = tone_first ? core_cfg : symbol_cfg;
    wire [7:0]  beat_symbol_tag = tone_first ? symbol_tag + 8'd1 : symbol_tag;
    wire [10:0] next_tone = (beat_tone == TONES) ? TONES : beat_tone + 11'd1;

    // Classify a training beat
    wire field_reject_mode = !tone_train || ((beat_column == 2'd0) && (beat_tone == TONES));
    wire field_reject_last = tone_last && (beat_column != 2'd3);
    wire field_reject = field_reject_mode || field_reject_last;
    wire field_beat = (beat_mode == IN_FIELD) && !field_reject;
    wire field_tone_done = field_beat && (beat_column == 2'd3);
    wire field_good = field_tone_done && tone_last;

    // Classify a data beat
    wire data_beat = (beat_mode == IN_SYMBOL);
    wire data_in_range_now = beat_tone < beat_limit;
    wire data_tracked_now = beat_cfg[7] && data_in_range_now && (beat_tone[1:0] == symbol[1:0]);

    // Count protocol errors, two when a one-beat field cuts an unfinished one
    wire error_dropped = (beat_mode == AFTER_LAST);
    wire error_field = (beat_mode == IN_FIELD) && field_reject;
    wire [1:0] errors_now = {1'b0, reject_unfinished} + {1'b0, error_dropped || error_field};

    // Start a slot at the first beat of each tone taken
    wire tone_start = data_beat || (field_beat && (beat_column == 2'd0));

    // Update the framing state
    always @(posedge clk) begin
        if (reset) begin
            mode <= AFTER_LAST;
            column <= 2'd0;
            tone <= 11'd0;
            tone_limit <= 11'd0;
            symbol <= 8'd0;
            symbol_tag <= 8'd0;
            symbol_cfg <= RESET_CFG;
            symbol_tracking <= 1'b0;
        end else if (accept) begin
            column <= 2'd0;
            tone <= beat_tone;
            tone_limit <= beat_limit;
            if (tone_first && !tone_train) begin
                symbol_cfg <= core_cfg;
                symbol_tag <= beat_symbol_tag;
                symbol_tracking <= 1'b0;
            end
            if (tone_first && tone_train) begin
                symbol <= 8'd0;
                symbol_tracking <= 1'b0;
            end

            case (beat_mode)
                AFTER_LAST: begin
                    mode <= AFTER_LAST;
                end
                DISCARD: begin
                    mode <= tone_last ? AFTER_LAST : DISCARD;
                end
                IN_FIELD: begin
                    if (field_reject) begin
                        mode <= tone_last ? AFTER_LAST : DISCARD;
                        tone_limit <= 11'd0;
                    end else begin
                        mode <= field_good ? AFTER_LAST : IN_FIELD;
                        column <= beat_column + 2'd1;
                        if (field_tone_done) begin
                            tone <= next_tone;
                        end
                        if (field_good) begin
                            tone_limit <= next_tone;
                        end
                    end
                end
                default: begin
                    mode <= tone_last ? AFTER_LAST : IN_SYMBOL;
                    tone <= next_tone;
                    if (data_tracked_now) begin
                        symbol_tracking <= 1'b1;
                    end
                    if (tone_last) begin
                        symbol <= symbol + 8'd1;
                        symbol_tracking <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Collect columns 0 to 2 of a training tone
    always @(posedge clk) begin
        if (accept && field_beat && !field_tone_done) begin
            columns[96 * beat_column +: 96] <= tone_data;
        end
    end

    // Hand the complete channel to the QR unit
    always @(posedge clk) begin
        if (reset) begin
            train_valid <= 1'b0;
        end else if (accept && field_tone_done) begin
            train_valid <= 1'b1;
        end else if (train_ready) begin
            train_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (accept && field_tone_done) begin
            train_index <= beat_tone[9:0];
            train_h <= {tone_data, columns};
        end
    end

    // Issue the store read and the tone bundle together
    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            track_valid <= 1'b0;
        end else begin
            read_valid <= accept && data_beat;
            track_valid <= accept && data_beat && data_tracked_now;
        end
    end

    always @(posedge clk) begin
        if (accept && data_beat) begin
            data_index <= beat_tone;
            data_y <= tone_data;
            data_cfg <= beat_cfg;
            data_in_range <= data_in_range_now;
            data_last <= tone_last;
            data_tracked <= data_tracked_now;
            track_symbol <= beat_symbol_tag;
        end
    end

    assign read_index = data_index[9:0];
    assign data_valid = read_valid;
    assign track_index = data_index[9:0];
    assign track_y = data_y;
    assign track_cfg = data_cfg;

    // Pace the tones
    always @(posedge clk) begin
        if (reset) begin
            slot_timer <= 4'd0;
        end else if (accept && tone_start) begin
            slot_timer <= 4'd11;
        end else if (slot_timer != 4'd0) begin
            slot_timer <= slot_timer - 4'd1;
        end
    end

    // Count data tones whose decisions are not yet taken
    wire credit_take = accept && data_beat;

    always @(posedge clk) begin
        if (reset) begin
            credits <= 4'd0;
        end else if (credit_take && !credit_return) begin
            credits <= credits + 4'd1;
        end else if (!credit_take && credit_return) begin
            credits <= credits - 4'd1;
        end
    end

    // Report the status events
    always @(posedge clk) begin
        if (reset) begin
            count_symbol <= 1'b0;
            count_field <= 1'b0;
            count_error <= 2'd0;
        end else begin
            count_symbol <= accept && data_beat && tone_last;
            count_field <= accept && field_good;
            count_error <= accept ? errors_now : 2'd0;
        end
    end

    // Keep the clock running while a beat is offered or work is left
    assign busy = tone_valid || (slot_timer != 4'd0) || train_valid || read_valid || track_valid ||
                  (credits != 4'd0) || count_symbol || count_field || (count_error != 2'd0);

endmodule
