// Input stage unit bench

`timescale 1ns/1ps

module input_tb;

    localparam [7:0] RESET_CFG = 8'hA3;

    reg clk = 1'b0;
    reg reset = 1'b1;

    always #0.5 clk = !clk;

    // Port and neighbour signals
    reg         tone_valid = 1'b0;
    wire        tone_ready;
    reg  [95:0] tone_data = 96'd0;
    reg         tone_train = 1'b0;
    reg         tone_first = 1'b0;
    reg         tone_last = 1'b0;
    reg         config_valid = 1'b0;
    reg  [8:0]  config_word = 9'h000;
    wire        train_valid;
    reg         train_ready = 1'b1;
    wire [9:0]  train_index;
    wire [383:0] train_h;
    reg         force_pending = 1'b0;
    wire        train_pending;
    wire        read_valid;
    wire [9:0]  read_index;
    wire        data_valid;
    wire [10:0] data_index;
    wire [95:0] data_y;
    wire [7:0]  data_cfg;
    wire        data_in_range;
    wire        data_last;
    wire        data_tracked;
    wire        track_valid;
    wire [9:0]  track_index;
    wire [95:0] track_y;
    wire [7:0]  track_cfg;
    wire [7:0]  track_symbol;
    reg         track_full = 1'b0;
    reg         track_busy = 1'b0;
    reg         track_oldest_valid = 1'b0;
    reg  [9:0]  track_oldest_index = 10'd0;
    reg  [7:0]  track_oldest_symbol = 8'd0;
    reg  [1:0]  track_symbols_in_flight = 2'd0;
    reg         credit_return = 1'b0;
    wire        count_symbol;
    wire        count_field;
    wire [1:0]  count_error;
    wire        busy;

    mdet_input dut (
        .clk                     (clk),
        .reset                   (reset),
        .tone_valid              (tone_valid),
        .tone_ready              (tone_ready),
        .tone_data               (tone_data),
        .tone_train              (tone_train),
        .tone_first              (tone_first),
        .tone_last               (tone_last),
        .config_valid            (config_valid),
        .config_word             (config_word),
        .train_valid             (train_valid),
        .train_ready             (train_ready),
        .train_index             (train_index),
        .train_h                 (train_h),
        .train_pending           (train_pending),
        .read_valid              (read_valid),
        .read_index              (read_index),
        .data_valid              (data_valid),
        .data_index              (data_index),
        .data_y                  (data_y),
        .data_cfg                (data_cfg),
        .data_in_range           (data_in_range),
        .data_last               (data_last),
        .data_tracked            (data_tracked),
        .track_valid             (track_valid),
        .track_index             (track_index),
        .track_y                 (track_y),
        .track_cfg               (track_cfg),
        .track_symbol            (track_symbol),
        .track_full              (track_full),
        .track_busy              (track_busy),
        .track_oldest_valid      (track_oldest_valid),
        .track_oldest_index      (track_oldest_index),
        .track_oldest_symbol     (track_oldest_symbol),
        .track_symbols_in_flight (track_symbols_in_flight),
        .credit_return           (credit_return),
        .count_symbol            (count_symbol),
        .count_field             (count_field),
        .count_error             (count_error),
        .busy                    (busy)
    );

    integer failures = 0;
    integer cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        failures = failures + 1;
        $display("FAIL at cycle %0d: %s", cycle, message);
    endtask

    // Model the QR unit as busy for 40 cycles after each channel it takes
    integer pending_until = 0;

    always @(posedge clk) begin
        if (train_valid && train_ready) begin
            pending_until <= cycle + 40;
        end
    end

    assign train_pending = force_pending || (cycle < pending_until);

    // Model the output stage returning a credit 60 cycles after each tone
    reg     hold_credits = 1'b0;
    integer returns [$];

    always @(negedge clk) begin
        credit_return <= 1'b0;
        if (data_valid) begin
            returns.push_back(cycle + 60);
        end
        if (!hold_credits && returns.size() != 0 && returns[0] <= cycle) begin
            void'(returns.pop_front());
            credit_return <= 1'b1;
        end
    end

    // Record what the stage hands on
    integer fields_seen = 0;
    integer symbols_seen = 0;
    integer errors_seen = 0;
    integer tones_seen = 0;
    integer tracks_seen = 0;
    reg [10:0] last_index;
    reg [7:0]  last_cfg;
    reg        last_in_range;
    reg        last_tracked;
    reg        last_flag;
    reg [95:0] last_y;
    reg [9:0]  last_train_index;
    reg [383:0] last_train_h;
    integer    trains_seen = 0;

    always @(negedge clk) begin
        if (!reset) begin
            fields_seen = fields_seen + count_field;
            symbols_seen = symbols_seen + count_symbol;
            errors_seen = errors_seen + count_error;
        end
        if (data_valid) begin
            tones_seen = tones_seen + 1;
            last_index = data_index;
            last_cfg = data_cfg;
            last_in_range = data_in_range;
            last_tracked = data_tracked;
            last_flag = data_last;
            last_y = data_y;
            if (read_index != data_index[9:0]) fail("read index differs from the tone index");
            if (!read_valid) fail("read not issued with the tone");
            if (track_valid != data_tracked) fail("tracker admission differs from the tracked flag");
        end
        if (track_valid) begin
            tracks_seen = tracks_seen + 1;
            if (track_y != data_y || track_cfg != data_cfg) fail("tracker bundle differs from the tone");
        end
        if (train_valid && train_ready) begin
            trains_seen = trains_seen + 1;
            last_train_index = train_index;
            last_train_h = train_h;
        end
    end

    // Offer one beat and wait until it is taken
    integer taken_at;

    task automatic beat(input [95:0] data, input train, input first, input last);
        tone_valid = 1'b1;
        tone_data = data;
        tone_train = train;
        tone_first = first;
        tone_last = last;
        forever begin
            #0.3;
            if (tone_ready) begin
                taken_at = cycle;
                @(negedge clk);
                break;
            end
            @(negedge clk);
        end
        tone_valid = 1'b0;
    endtask

    // Offer a beat and expect it to wait for at least the given cycles
    task automatic blocked_beat(input [95:0] data, input train, input first, input last, input integer cycles, input string what);
        tone_valid = 1'b1;
        tone_data = data;
        tone_train = train;
        tone_first = first;
        tone_last = last;
        repeat (cycles) begin
            #0.3;
            if (tone_ready) fail({what, ": beat taken while the wait holds"});
            @(negedge clk);
        end
    endtask

    function automatic [95:0] sample(input integer tone, input integer column);
        sample = {tone[15:0], column[7:0], 8'h5A, tone[15:0], column[7:0], 8'hC3, 48'h123456789ABC};
    endfunction

    task automatic idle(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // Send a whole training field
    task automatic field(input integer tones);
        integer t;
        integer c;
        integer start;
        for (t = 0; t < tones; t = t + 1) begin
            for (c = 0; c < 4; c = c + 1) begin
                beat(sample(t, c), 1'b1, (t == 0) && (c == 0), (t == tones - 1) && (c == 3));
                if (c == 0) begin
                    if (t != 0 && taken_at - start < 12) fail("training tone taken inside the previous slot");
                    start = taken_at;
                end
            end
        end
    endtask

    // Send a data symbol and check the bundle of each tone
    task automatic symbol(input integer tones, input integer limit, input integer number, input [7:0] cfg);
        integer t;
        integer previous;
        integer expect_index;
        reg expect_tracked;
        for (t = 0; t < tones; t = t + 1) begin
            beat(sample(t, 9), 1'b0, t == 0, t == tones - 1);
            if (t != 0 && taken_at - previous < 12) fail("data tone taken inside the previous slot");
            previous = taken_at;
            #0.1;
            expect_index = (t > 1024) ? 1024 : t;
            expect_tracked = cfg[7] && (expect_index < limit) && (expect_index[1:0] == number[1:0]);
            if (last_index != expect_index[10:0]) fail($sformatf("tone %0d has index %0d", t, last_index));
            if (last_in_range != (expect_index < limit)) fail($sformatf("tone %0d in-range flag wrong", t));
            if (last_tracked != expect_tracked) fail($sformatf("tone %0d tracked flag wrong", t));
            if (last_cfg != cfg) fail($sformatf("tone %0d configuration %02x, expected %02x", t, last_cfg, cfg));
            if (last_flag != (t == tones - 1)) fail($sformatf("tone %0d last flag wrong", t));
            if (last_y != sample(t, 9)) fail($sformatf("tone %0d received vector wrong", t));
        end
    endtask

    integer expect_fields = 0;
    integer expect_symbols = 0;
    integer expect_errors = 0;
    integer mark;

    initial begin
        // Reset holds the port closed
        tone_valid = 1'b1;
        tone_data = 96'd0;
        repeat (4) begin
            @(negedge clk);
            if (tone_ready) fail("tone_ready high in reset");
        end
        tone_valid = 1'b0;
        reset = 1'b0;
        mark = cycle;
        $display("reset released at cycle %0d", cycle);

        // Take and drop a beat in the first cycle after reset
        beat(96'd1, 1'b0, 1'b0, 1'b0);
        if (taken_at != mark) fail("beat after reset not taken at once");
        expect_errors = expect_errors + 1;

        // Training field of three tones
        $display("training field of 3 tones");
        field(3);
        expect_fields = expect_fields + 1;
        idle(2);
        if (trains_seen != 3) fail($sformatf("%0d training tones handed on", trains_seen));
        if (last_train_index != 10'd2) fail("training index wrong");
        if (last_train_h != {sample(2, 3), sample(2, 2), sample(2, 1), sample(2, 0)}) fail("training columns packed wrongly");

        // Data symbol after the field waits for the QR unit
        $display("data symbol of 6 tones, N = 3");
        symbol(6, 3, 0, RESET_CFG);
        expect_symbols = expect_symbols + 1;
        if (taken_at < pending_until) fail("first data beat taken before the field was stored");

        // Configuration taken over at tone_first
        $display("configuration take-over");
        config_valid = 1'b1;
        config_word = 9'h0B2;
        symbol(5, 3, 1, 8'h5A);
        expect_symbols = expect_symbols + 1;
        config_word = 9'h143;
        symbol(3, 3, 2, RESET_CFG);
        expect_symbols = expect_symbols + 1;

        // Credits close the port at eight tones without decisions
        $display("credits");
        idle(100);
        hold_credits = 1'b1;
        mark = tones_seen;
        fork
            symbol(10, 3, 3, RESET_CFG);
            begin
                idle(12 * 8 + 150);
                if (tones_seen - mark != 8) fail($sformatf("%0d tones taken without credits returned", tones_seen - mark));
                hold_credits = 1'b0;
            end
        join
        expect_symbols = expect_symbols + 1;

        // Wait 1: the first data beat after a field waits for the QR unit
        $display("wait for stored field");
        idle(100);
        force_pending = 1'b1;
        blocked_beat(sample(0, 9), 1'b0, 1'b1, 1'b1, 30, "wait 1");
        force_pending = 1'b0;
        symbol(1, 3, 4, RESET_CFG);
        expect_symbols = expect_symbols + 1;

        // Wait 2: a new field waits for the tracker to drain
        $display("wait for tracker drain");
        idle(20);
        track_busy = 1'b1;
        blocked_beat(sample(0, 0), 1'b1, 1'b1, 1'b0, 30, "wait 2");
        track_busy = 1'b0;
        field(8);
        expect_fields = expect_fields + 1;

        // Wait 3a: an older update at or below the tone index
        $display("wait for older updates");
        track_oldest_valid = 1'b1;
        track_oldest_symbol = 8'd255;
        track_oldest_index = 10'd2;
        beat(sample(0, 9), 1'b0, 1'b1, 1'b0);
        beat(sample(1, 9), 1'b0, 1'b0, 1'b0);
        blocked_beat(sample(2, 9), 1'b0, 1'b0, 1'b0, 30, "wait 3a");
        track_oldest_symbol = 8'd0;
        beat(sample(2, 9), 1'b0, 1'b0, 1'b0);
        track_oldest_valid = 1'b0;

        // Wait 3b: updates of two earlier symbols, this one having its own in flight
        track_symbols_in_flight = 2'd3;
        blocked_beat(sample(3, 9), 1'b0, 1'b0, 1'b0, 30, "wait 3b");
        track_symbols_in_flight = 2'd2;
        beat(sample(3, 9), 1'b0, 1'b0, 1'b0);
        track_symbols_in_flight = 2'd0;

        // Wait 4: a tracked tone waits on a full tracker queue, others pass
        track_full = 1'b1;
        blocked_beat(sample(4, 9), 1'b0, 1'b0, 1'b0, 30, "wait 4");
        track_full = 1'b0;
        beat(sample(4, 9), 1'b0, 1'b0, 1'b0);
        #0.1;
        if (!last_tracked) fail("tone 4 not tracked");
        track_full = 1'b1;
        beat(sample(5, 9), 1'b0, 1'b0, 1'b0);
        track_full = 1'b0;
        beat(sample(6, 9), 1'b0, 1'b0, 1'b1);
        expect_symbols = expect_symbols + 1;

        // Protocol errors
        $display("protocol errors");
        idle(20);
        beat(96'd7, 1'b0, 1'b0, 1'b0);
        beat(96'd7, 1'b1, 1'b0, 1'b0);
        expect_errors = expect_errors + 2;

        // Field with tone_last on column 1
        beat(sample(0, 0), 1'b1, 1'b1, 1'b0);
        beat(sample(0, 1), 1'b1, 1'b0, 1'b1);
        expect_errors = expect_errors + 1;
        symbol(2, 0, 0, RESET_CFG);
        expect_symbols = expect_symbols + 1;

        // Field with tone_train falling, then dropped silently until tone_last
        beat(sample(0, 0), 1'b1, 1'b1, 1'b0);
        beat(sample(0, 1), 1'b0, 1'b0, 1'b0);
        beat(sample(0, 2), 1'b1, 1'b0, 1'b0);
        beat(sample(0, 3), 1'b1, 1'b0, 1'b1);
        expect_errors = expect_errors + 1;

        // Unfinished field cut by a one-beat field with tone_last, two errors
        beat(sample(0, 0), 1'b1, 1'b1, 1'b0);
        beat(sample(0, 1), 1'b1, 1'b0, 1'b0);
        beat(sample(0, 0), 1'b1, 1'b1, 1'b1);
        expect_errors = expect_errors + 2;

        // Unfinished field cut by a good one
        beat(sample(0, 0), 1'b1, 1'b1, 1'b0);
        beat(sample(0, 1), 1'b1, 1'b0, 1'b0);
        field(2);
        expect_errors = expect_errors + 1;
        expect_fields = expect_fields + 1;
        symbol(3, 2, 0, RESET_CFG);
        expect_symbols = expect_symbols + 1;

        // Unfinished symbol ends without a count
        beat(sample(0, 9), 1'b0, 1'b1, 1'b0);
        symbol(2, 2, 1, RESET_CFG);
        expect_symbols = expect_symbols + 1;

        // Long field rejected at its 1,025th tone
        $display("field of 1,025 tones");
        field(1025);
        expect_errors = expect_errors + 1;
        idle(2);
        symbol(1, 0, 0, RESET_CFG);
        expect_symbols = expect_symbols + 1;

        // Field of 1,024 tones and a long symbol with a saturated index
        $display("field of 1,024 tones and a symbol of 1,030 tones");
        field(1024);
        expect_fields = expect_fields + 1;
        symbol(1030, 1024, 0, RESET_CFG);
        expect_symbols = expect_symbols + 1;

        // Compare the event counts
        idle(100);
        if (fields_seen != expect_fields) fail($sformatf("%0d fields counted, expected %0d", fields_seen, expect_fields));
        if (symbols_seen != expect_symbols) fail($sformatf("%0d symbols counted, expected %0d", symbols_seen, expect_symbols));
        if (errors_seen != expect_errors) fail($sformatf("%0d errors counted, expected %0d", errors_seen, expect_errors));
        $display("%0d tones, %0d tracked, %0d fields, %0d symbols, %0d errors", tones_seen, tracks_seen, fields_seen, symbols_seen, errors_seen);

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d failures", failures);
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #200000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
