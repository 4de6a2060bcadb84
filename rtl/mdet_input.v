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
    output reg  [1:0]   count_error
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
    reg          ready;
    reg          port_ready;
    reg  [3:0]   slot_timer;
    reg  [3:0]   credits;

    // Held beat; its data waits in data_y and columns
    reg          hold_full;
    reg          hold_train;
    reg          hold_first;
    reg          hold_last;

    // Open the port from a flop of its own, apart from the load enables
    assign tone_ready = port_ready && !reset;

    wire accept = tone_valid && ready && !reset;

    // Take the held beat first; the port is closed while one is held
    wire        beat_valid = hold_full || accept;
    wire        beat_train = hold_full ? hold_train : tone_train;
    wire        beat_first = hold_full ? hold_first : tone_first;
    wire        beat_last = hold_full ? hold_last : tone_last;

    // Select the configuration the next symbol takes over
    wire [7:0] core_cfg = config_valid ? {config_word[8], config_word[7:4], config_word[2:0]} : RESET_CFG;

    // Waits of tone 0 of a new symbol, for which every update in flight is earlier
    wire field_waiting = train_valid || train_pending;
    wire first_wait_update = track_oldest_valid && (track_oldest_index == 10'd0);
    wire first_wait_order = track_symbols_in_flight[1] || first_wait_update;
    wire first_in_range = (mode != IN_FIELD) && (tone_limit != 11'd0);
    wire first_tracked = core_cfg[7] && first_in_range && (symbol[1:0] == 2'd0);
    wire first_wait = field_waiting || first_wait_order || (first_tracked && track_full);

    // Waits of the next tone of the current symbol
    wire earlier_oldest = track_oldest_valid && (track_oldest_symbol != symbol_tag);
    wire next_wait_symbols = (track_symbols_in_flight == 2'd3) || ((track_symbols_in_flight == 2'd2) && !symbol_tracking);
    wire next_in_range = tone < tone_limit;
    wire next_tracked = symbol_cfg[7] && next_in_range && (tone[1:0] == symbol[1:0]);
    wire next_wait_update = earlier_oldest && ({1'b0, track_oldest_index} <= tone);
    wire next_wait = next_wait_symbols || next_wait_update || (next_tracked && track_full);

    // Wait for the tracker to drain before a new field
    wire train_first_wait = track_busy || track_valid;

    // Hold a beat with tone_first whose wait the port did not cover. The port covers the waits
    // of every other beat one cycle ahead, and they cannot come back within that cycle, since
    // only a data tone adds updates and it closes the port for the rest of its slot.
    wire beat_wait = beat_first && (beat_train ? train_first_wait : first_wait);
    wire go = beat_valid && !beat_wait;
    wire hold_enter = accept && beat_wait;

    // Work out from the state alone what each kind of beat leads to
    wire        in_field = (mode == IN_FIELD);
    wire        in_symbol = (mode == IN_SYMBOL);
    wire        tone_full = (tone == TONES);
    wire        field_full = (column == 2'd0) && tone_full;
    wire        column_three = (column == 2'd3);
    wire [10:0] tone_plus = tone_full ? TONES : tone + 11'd1;
    wire [7:0]  symbol_plus = symbol + 8'd1;
    wire [7:0]  symbol_tag_plus = symbol_tag + 8'd1;
    wire        tracking_with_next = symbol_tracking || next_tracked;

    // Classify the beat; its flags come last in each term to keep the port paths short
    wire data_first = beat_first && !beat_train;
    wire train_first = beat_first && beat_train;
    wire data_beat = beat_first ? !beat_train : in_symbol;
    wire field_next = !beat_first && in_field;
    wire field_break = !beat_train || field_full || (beat_last && !column_three);
    wire field_beat = (train_first && !beat_last) || (field_next && !field_break);
    wire field_tone_done = field_next && beat_train && column_three;
    wire field_good = field_tone_done && beat_last;
    wire [10:0] beat_tone = beat_first ? 11'd0 : tone;
    wire [7:0]  beat_cfg = beat_first ? core_cfg : symbol_cfg;
    wire [7:0]  beat_symbol_tag = data_first ? symbol_tag_plus : symbol_tag;
    wire        data_in_range_now = beat_first ? first_in_range : next_in_range;
    wire        data_tracked_now = beat_first ? first_tracked : next_tracked;

    // Count protocol errors, two when a one-beat field cuts an unfinished one
    wire reject_unfinished = beat_first && in_field;
    wire error_dropped = !beat_first && (mode == AFTER_LAST);
    wire error_field = (train_first && beat_last) || (field_next && field_break);
    wire [1:0] errors_now = {1'b0, reject_unfinished} + {1'b0, error_dropped || error_field};

    // Start a slot at the first beat of each tone taken
    wire tone_start = data_beat || (field_beat && (beat_first || (column == 2'd0)));

    // Select the next framing state by the beat's flags
    reg [1:0]  mode_next;
    reg [1:0]  column_next;
    reg [10:0] tone_next;
    reg [10:0] tone_limit_next;

    always @(*) begin
        if (beat_last) begin
            mode_next = AFTER_LAST;
        end else if (beat_first) begin
            mode_next = beat_train ? IN_FIELD : IN_SYMBOL;
        end else if (in_field) begin
            mode_next = field_break ? DISCARD : IN_FIELD;
        end else begin
            mode_next = mode;
        end

        if (beat_first) begin
            column_next = {1'b0, train_first && !beat_last};
        end else begin
            column_next = (field_next && !field_break) ? column + 2'd1 : 2'd0;
        end

        if (data_beat) begin
            tone_next = beat_first ? 11'd1 : tone_plus;
        end else begin
            tone_next = field_tone_done ? tone_plus : beat_tone;
        end

        if (beat_first) begin
            tone_limit_next = (beat_train || in_field) ? 11'd0 : tone_limit;
        end else if (field_next) begin
            tone_limit_next = field_break ? 11'd0 : (field_good ? tone_plus : tone_limit);
        end else begin
            tone_limit_next = tone_limit;
        end
    end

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
        end else if (go) begin
            mode <= mode_next;
            column <= column_next;
            tone <= tone_next;
            tone_limit <= tone_limit_next;

            if (train_first) begin
                symbol <= 8'd0;
            end else if (data_beat && beat_last) begin
                symbol <= symbol_plus;
            end

            if (data_first) begin
                symbol_tag <= symbol_tag_plus;
                symbol_cfg <= core_cfg;
            end

            if (data_beat) begin
                symbol_tracking <= !beat_last && (beat_first ? first_tracked : tracking_with_next);
            end else if (beat_first) begin
                symbol_tracking <= 1'b0;
            end
        end
    end

    // Keep a beat that must wait
    always @(posedge clk) begin
        if (reset) begin
            hold_full <= 1'b0;
        end else if (hold_enter) begin
            hold_full <= 1'b1;
        end else if (go) begin
            hold_full <= 1'b0;
        end
    end

    // Load the beat registers whenever the port is open, so that tone_valid enables none of
    // them; only the last load before the port closes or the column moves on is used.
    always @(posedge clk) begin
        if (ready) begin
            hold_train <= tone_train;
            hold_first <= tone_first;
            hold_last <= tone_last;
        end
    end

    // Collect columns 0 to 2 of a training tone in their places; a beat there that is not part
    // of the tone breaks the field, so its column is never used
    always @(posedge clk) begin
        if (ready && ((column == 2'd0) || (tone_valid && tone_first))) begin
            columns[95:0] <= tone_data;
        end
        if (ready && (column == 2'd1)) begin
            columns[191:96] <= tone_data;
        end
        if (ready && (column == 2'd2)) begin
            columns[287:192] <= tone_data;
        end
    end

    // Hand the complete channel to the QR unit
    always @(posedge clk) begin
        if (reset) begin
            train_valid <= 1'b0;
        end else if (go && field_tone_done) begin
            train_valid <= 1'b1;
        end else if (train_ready) begin
            train_valid <= 1'b0;
        end
    end

    // Load the channel in the place of column 3; the port stays closed there until the QR
    // unit has taken the previous channel
    always @(posedge clk) begin
        if (ready && (column == 2'd3)) begin
            train_index <= tone[9:0];
            train_h <= {tone_data, columns};
        end
    end

    // Issue the store read and the tone bundle together
    always @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
            track_valid <= 1'b0;
        end else begin
            read_valid <= go && data_beat;
            track_valid <= go && data_beat && data_tracked_now;
        end
    end

    // Load the bundle, which is read only with read_valid and track_valid
    always @(posedge clk) begin
        if (ready) begin
            data_y <= tone_data;
        end
    end

    always @(posedge clk) begin
        if (ready || hold_full) begin
            data_index <= beat_tone;
            data_cfg <= beat_cfg;
            data_in_range <= data_in_range_now;
            data_last <= beat_last;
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
        end else if (go && tone_start) begin
            slot_timer <= 4'd11;
        end else if (slot_timer != 4'd0) begin
            slot_timer <= slot_timer - 4'd1;
        end
    end

    // Count data tones whose decisions are not yet taken
    wire credit_take = go && data_beat;

    always @(posedge clk) begin
        if (reset) begin
            credits <= 4'd0;
        end else if (credit_take && !credit_return) begin
            credits <= credits + 4'd1;
        end else if (!credit_take && credit_return) begin
            credits <= credits - 4'd1;
        end
    end

    // Check the waits of the beat expected next, as they stand in this cycle
    wire slot_ending = (slot_timer <= 4'd1);
    wire channel_held = train_valid && !train_ready;
    wire credit_open = !credits[3] || credit_return;
    wire after_open = slot_ending && !field_waiting && !first_wait_order && !track_full;

    reg ready_stay;

    always @(*) begin
        case (mode)
            IN_FIELD: ready_stay = (column == 2'd0) ? slot_ending : ((column != 2'd3) || !channel_held);
            IN_SYMBOL: ready_stay = slot_ending && !next_wait;
            default: ready_stay = after_open;
        endcase
    end

    // A data beat starts a slot, so only the other beats need their successor's waits here
    reg ready_after_beat;

    always @(*) begin
        if (data_beat) begin
            ready_after_beat = 1'b0;
        end else if (field_tone_done) begin
            ready_after_beat = !beat_last && slot_ending;
        end else if (field_beat) begin
            ready_after_beat = beat_first || (column != 2'd2) || !channel_held;
        end else begin
            ready_after_beat = after_open;
        end
    end

    wire hold_next = hold_enter || (hold_full && !go);

    // Register the port state one cycle ahead
    wire ready_next = !hold_next && credit_open && (go ? ready_after_beat : ready_stay);

    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b1;
            port_ready <= 1'b1;
        end else begin
            ready <= ready_next;
            port_ready <= ready_next;
        end
    end

    // Report the status events
    always @(posedge clk) begin
        if (reset) begin
            count_symbol <= 1'b0;
            count_field <= 1'b0;
            count_error <= 2'd0;
        end else begin
            count_symbol <= go && data_beat && beat_last;
            count_field <= go && field_good;
            count_error <= go ? errors_now : 2'd0;
        end
    end

endmodule
