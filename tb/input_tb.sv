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
        .count_error             (count_error)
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

    // Run a second stage on the same inputs, whose beat is varied early in each cycle
    reg         probe_active = 1'b0;
    reg  [99:0] probe_beat = 100'd0;
    wire        copy_ready;

    wire        copy_valid = probe_active ? probe_beat[99] : tone_valid;
    wire        copy_train = probe_active ? probe_beat[98] : tone_train;
    wire        copy_first = probe_active ? probe_beat[97] : tone_first;
    wire        copy_last = probe_active ? probe_beat[96] : tone_last;
    wire [95:0] copy_data = probe_active ? probe_beat[95:0] : tone_data;

    mdet_input copy (
        .clk                     (clk),
        .reset                   (reset),
        .tone_valid              (copy_valid),
        .tone_ready              (copy_ready),
        .tone_data               (copy_data),
        .tone_train              (copy_train),
        .tone_first              (copy_first),
        .tone_last               (copy_last),
        .config_valid            (config_valid),
        .config_word             (config_word),
        .train_valid             (),
        .train_ready             (train_ready),
        .train_index             (),
        .train_h                 (),
        .train_pending           (train_pending),
        .read_valid              (),
        .read_index              (),
        .data_valid              (),
        .data_index              (),
        .data_y                  (),
        .data_cfg                (),
        .data_in_range           (),
        .data_last               (),
        .data_tracked            (),
        .track_valid             (),
        .track_index             (),
        .track_y                 (),
        .track_cfg               (),
        .track_symbol            (),
        .track_full              (track_full),
        .track_busy              (track_busy),
        .track_oldest_valid      (track_oldest_valid),
        .track_oldest_index      (track_oldest_index),
        .track_oldest_symbol     (track_oldest_symbol),
        .track_symbols_in_flight (track_symbols_in_flight),
        .credit_return           (credit_return),
        .count_symbol            (),
        .count_field             (),
        .count_error             ()
    );

    // Check that tone_ready never follows the offered beat within a cycle
    integer ready_probes = 0;

    always @(negedge clk) begin : ready_probe
        reg     ready_seen;
        integer k;
        #0.02;
        ready_seen = copy_ready;
        if (ready_seen !== tone_ready) fail("second stage out of step with the first");
        probe_active = 1'b1;
        for (k = 0; k < 32; k = k + 1) begin
            probe_beat = {k[3:0], k[4] ? ~tone_data : tone_data};
            #0.005;
            if (copy_ready !== ready_seen) fail("tone_ready follows the offered beat");
        end
        probe_active = 1'b0;
        ready_probes = ready_probes + 1;
    end

    // Count the beats that enter the hold register
    integer holds_seen = 0;
    reg     hold_before = 1'b0;

    always @(negedge clk) begin
        if (dut.hold_full && !hold_before) begin
            holds_seen = holds_seen + 1;
        end
        hold_before = dut.hold_full;
    end

    // Record what the stage hands on
    integer fields_seen = 0;
    integer symbols_seen = 0;
    integer errors_seen = 0;
    integer tones_seen = 0;
    integer tracks_seen = 0;
    integer error_cycle = 0;
    integer data_cycle = 0;
    integer train_cycle = 0;
    reg [10:0] last_index;
    reg [7:0]  last_cfg;
    reg        last_in_range;
    reg        last_tracked;
    reg        last_flag;
    reg [95:0] last_y;
    reg [7:0]  last_symbol_tag;
    reg [9:0]  last_train_index;
    reg [383:0] last_train_h;
    integer    trains_seen = 0;

    always @(negedge clk) begin
        if (!reset) begin
            fields_seen = fields_seen + count_field;
            symbols_seen = symbols_seen + count_symbol;
            errors_seen = errors_seen + count_error;
            if (count_error != 2'd0) error_cycle = cycle;
        end
        if (data_valid) begin
            tones_seen = tones_seen + 1;
            data_cycle = cycle;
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
            last_symbol_tag = track_symbol;
            if (track_y != data_y || track_cfg != data_cfg) fail("tracker bundle differs from the tone");
        end
        if (train_valid && train_ready) begin
            trains_seen = trains_seen + 1;
            train_cycle = cycle;
            last_train_index = train_index;
            last_train_h = train_h;
        end
    end

    // Drive noise on the beat while tone_valid is low
    task automatic scramble();
        tone_valid = 1'b0;
        tone_data = {$urandom, $urandom, $urandom};
        {tone_train, tone_first, tone_last} = $urandom;
    endtask

    // Offer one beat and wait until it is taken
    integer offered_at;
    integer taken_at;

    task automatic beat(input [95:0] data, input train, input first, input last);
        tone_valid = 1'b1;
        tone_data = data;
        tone_train = train;
        tone_first = first;
        tone_last = last;
        offered_at = cycle;
        forever begin
            #0.3;
            if (tone_ready) begin
                taken_at = cycle;
                @(negedge clk);
                break;
            end
            if (cycle - offered_at > 5000) begin
                fail("beat not taken within 5,000 cycles");
                taken_at = cycle;
                break;
            end
            @(negedge clk);
        end
        scramble();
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

    // Offer a beat that must be taken at once into the hold register
    task automatic held_beat(input [95:0] data, input train, input first, input last, input string what);
        integer holds_before;
        holds_before = holds_seen;
        beat(data, train, first, last);
        if (taken_at != offered_at) fail({what, ": beat not taken at once"});
        #0.3;
        if (tone_ready) fail({what, ": tone_ready high with a beat held"});
        if (holds_seen != holds_before + 1) fail({what, ": beat not held"});
        @(negedge clk);
    endtask

    // Keep the port closed and the held beat unprocessed for the given cycles
    task automatic hold_for(input integer cycles, input string what);
        integer tones_before;
        integer trains_before;
        integer errors_before;
        tones_before = tones_seen;
        trains_before = trains_seen;
        errors_before = errors_seen;
        repeat (cycles) begin
            #0.3;
            if (tone_ready) fail({what, ": tone_ready high with a beat held"});
            @(negedge clk);
        end
        if (tones_seen != tones_before || trains_seen != trains_before || errors_seen != errors_before)
            fail({what, ": held beat processed while its wait holds"});
    endtask

    function automatic [95:0] sample(input integer tone, input integer column);
        sample = {tone[15:0], column[7:0], 8'h5A, tone[15:0], column[7:0], 8'hC3, 48'h123456789ABC};
    endfunction

    task automatic idle(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // Send a whole training field, with idle cycles before each beat after the first
    task automatic gapped_field(input integer tones, input integer gap);
        integer t;
        integer c;
        integer start;
        for (t = 0; t < tones; t = t + 1) begin
            for (c = 0; c < 4; c = c + 1) begin
                if (t != 0 || c != 0) idle(gap);
                beat(sample(t, c), 1'b1, (t == 0) && (c == 0), (t == tones - 1) && (c == 3));
                if (c == 0) begin
                    if (t != 0 && taken_at - start < 12) fail("training tone taken inside the previous slot");
                    start = taken_at;
                end else if (t < 1024 && taken_at != offered_at) begin
                    fail("training beat of an open tone not taken at once");
                end
            end
        end
    endtask

    task automatic field(input integer tones);
        gapped_field(tones, 0);
    endtask

    // Check the bundle of the data tone just issued
    task automatic check_tone(input integer t, input integer index, input integer limit, input integer number, input [7:0] cfg, input last);
        reg expect_tracked;
        expect_tracked = cfg[7] && (index < limit) && (index % 4 == number % 4);
        if (last_index != index[10:0]) fail($sformatf("tone %0d has index %0d", t, last_index));
        if (last_in_range != (index < limit)) fail($sformatf("tone %0d in-range flag wrong", t));
        if (last_tracked != expect_tracked) fail($sformatf("tone %0d tracked flag wrong", t));
        if (last_cfg != cfg) fail($sformatf("tone %0d configuration %02x, expected %02x", t, last_cfg, cfg));
        if (last_flag != last) fail($sformatf("tone %0d last flag wrong", t));
        if (last_y != sample(t, 9)) fail($sformatf("tone %0d received vector wrong", t));
    endtask

    // Send a data symbol and check the bundle of each tone
    task automatic symbol(input integer tones, input integer limit, input integer number, input [7:0] cfg);
        integer t;
        integer previous;
        for (t = 0; t < tones; t = t + 1) begin
            beat(sample(t, 9), 1'b0, t == 0, t == tones - 1);
            if (t != 0 && taken_at - previous < 12) fail("data tone taken inside the previous slot");
            previous = taken_at;
            #0.1;
            if (data_cycle != taken_at + 1) fail($sformatf("tone %0d issued %0d cycles after its beat", t, data_cycle - taken_at));
            check_tone(t, (t > 1024) ? 1024 : t, limit, number, cfg, t == tones - 1);
        end
    endtask

    integer expect_fields = 0;
    integer expect_symbols = 0;
    integer expect_errors = 0;
    integer expect_holds = 0;
    integer mark;
    integer release_at;

    initial begin
        // Reset holds the port closed
        tone_valid = 1'b1;
        tone_data = 96'd0;
        repeat (4) begin
            @(negedge clk);
            if (tone_ready) fail("tone_ready high in reset");
        end
        scramble();
        reset = 1'b0;
        mark = cycle;
        $display("reset released at cycle %0d", cycle);

        // Take and drop a beat in the first cycle after reset
        beat(96'd1, 1'b0, 1'b0, 1'b0);
        if (taken_at != mark) fail("beat after reset not taken at once");
        expect_errors = expect_errors + 1;

        // Training field of three tones
        $display("training field of 3 tones with gaps");
        gapped_field(3, 2);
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

        // Training and dropped beats wait for credits too
        $display("credits close the port to every beat");
        idle(100);
        hold_credits = 1'b1;
        symbol(8, 3, 4, RESET_CFG);
        expect_symbols = expect_symbols + 1;
        blocked_beat(96'd9, 1'b0, 1'b0, 1'b0, 30, "dropped beat without credit");
        blocked_beat(sample(0, 0), 1'b1, 1'b1, 1'b0, 30, "training beat without credit");
        hold_credits = 1'b0;
        beat(96'd9, 1'b0, 1'b0, 1'b0);
        expect_errors = expect_errors + 1;

        // The first data beat after a field waits for the QR unit
        $display("wait for stored field");
        idle(100);
        force_pending = 1'b1;
        idle(1);
        blocked_beat(sample(0, 9), 1'b0, 1'b1, 1'b1, 30, "stored field");
        force_pending = 1'b0;
        release_at = cycle;
        symbol(1, 3, 5, RESET_CFG);
        expect_symbols = expect_symbols + 1;
        if (taken_at != release_at + 1) fail($sformatf("beat taken %0d cycles after the field was stored", taken_at - release_at));

        // Every beat after a field waits until the field is stored
        $display("stray beat after a field");
        field(2);
        expect_fields = expect_fields + 1;
        blocked_beat(96'd5, 1'b1, 1'b0, 1'b0, 20, "stray beat after a field");
        beat(96'd5, 1'b1, 1'b0, 1'b0);
        expect_errors = expect_errors + 1;
        if (taken_at < pending_until) fail("stray beat taken before the field was stored");
        symbol(2, 2, 0, RESET_CFG);
        expect_symbols = expect_symbols + 1;

        // Older update at or below the next tone index
        $display("wait for older updates");
        idle(20);
        field(8);
        expect_fields = expect_fields + 1;
        track_oldest_valid = 1'b1;
        track_oldest_symbol = 8'd255;
        track_oldest_index = 10'd2;
        beat(sample(0, 9), 1'b0, 1'b1, 1'b0);
        beat(sample(1, 9), 1'b0, 1'b0, 1'b0);
        blocked_beat(sample(2, 9), 1'b0, 1'b0, 1'b0, 30, "older update");
        track_oldest_symbol = last_symbol_tag;
        beat(sample(2, 9), 1'b0, 1'b0, 1'b0);
        track_oldest_valid = 1'b0;

        // Updates of two earlier symbols, this one having its own in flight
        track_symbols_in_flight = 2'd3;
        blocked_beat(sample(3, 9), 1'b0, 1'b0, 1'b0, 30, "two earlier symbols");
        track_symbols_in_flight = 2'd2;
        beat(sample(3, 9), 1'b0, 1'b0, 1'b0);
        track_symbols_in_flight = 2'd0;

        // A tracked tone waits on a full tracker queue, others pass
        track_full = 1'b1;
        blocked_beat(sample(4, 9), 1'b0, 1'b0, 1'b0, 30, "full tracker queue");
        track_full = 1'b0;
        beat(sample(4, 9), 1'b0, 1'b0, 1'b0);
        #0.1;
        if (!last_tracked) fail("tone 4 not tracked");
        track_full = 1'b1;
        beat(sample(5, 9), 1'b0, 1'b0, 1'b0);
        track_full = 1'b0;
        beat(sample(6, 9), 1'b0, 1'b0, 1'b1);
        expect_symbols = expect_symbols + 1;

        // Tone 0 of the next symbol waits on an older update of tone 0 without being held
        $display("wait for an older update of tone 0");
        idle(20);
        track_oldest_valid = 1'b1;
        track_oldest_index = 10'd0;
        idle(1);
        blocked_beat(sample(0, 9), 1'b0, 1'b1, 1'b1, 30, "older update of tone 0");
        track_oldest_valid = 1'b0;
        symbol(1, 8, 1, RESET_CFG);
        expect_symbols = expect_symbols + 1;
        if (holds_seen != 0) fail($sformatf("%0d beats held where the port covered every wait", holds_seen));

        // Held: a new field waits for the tracker to drain
        $display("held training beat");
        idle(20);
        track_busy = 1'b1;
        held_beat(sample(0, 0), 1'b1, 1'b1, 1'b0, "tracker drain");
        expect_holds = expect_holds + 1;
        hold_for(30, "tracker drain");
        track_busy = 1'b0;
        release_at = cycle;
        mark = trains_seen;
        beat(sample(0, 1), 1'b1, 1'b0, 1'b0);
        if (taken_at != release_at + 1) fail($sformatf("port opened %0d cycles after the tracker drained", taken_at - release_at));
        beat(sample(0, 2), 1'b1, 1'b0, 1'b0);
        beat(sample(0, 3), 1'b1, 1'b0, 1'b0);
        beat(sample(1, 0), 1'b1, 1'b0, 1'b0);
        if (taken_at - release_at < 12) fail("next training tone taken inside the slot of the held one");
        beat(sample(1, 1), 1'b1, 1'b0, 1'b0);
        beat(sample(1, 2), 1'b1, 1'b0, 1'b0);
        beat(sample(1, 3), 1'b1, 1'b0, 1'b1);
        expect_fields = expect_fields + 1;
        idle(2);
        if (trains_seen - mark != 2) fail("held field handed on the wrong number of tones");
        if (last_train_h != {sample(1, 3), sample(1, 2), sample(1, 1), sample(1, 0)}) fail("held field packed wrongly");

        // The held field cleared N and the symbol count when it left the hold register
        symbol(4, 2, 0, RESET_CFG);
        expect_symbols = expect_symbols + 1;

        // Held: a data tone_first that cuts a field waits until the field is stored
        $display("held data beat cutting a field");
        idle(100);
        beat(sample(0, 0), 1'b1, 1'b1, 1'b0);
        beat(sample(0, 1), 1'b1, 1'b0, 1'b0);
        beat(sample(0, 2), 1'b1, 1'b0, 1'b0);
        beat(sample(0, 3), 1'b1, 1'b0, 1'b0);
        beat(sample(1, 0), 1'b1, 1'b0, 1'b0);
        held_beat(sample(0, 9), 1'b0, 1'b1, 1'b0, "cut field");
        expect_holds = expect_holds + 1;
        config_word = 9'h0C1;
        hold_for(10, "cut field");
        wait (!train_pending);
        release_at = cycle;
        idle(2);
        #0.1;
        if (data_cycle != release_at + 1) fail($sformatf("held tone issued %0d cycles after the field was stored", data_cycle - release_at));
        if (error_cycle != release_at + 1) fail("cut field counted before the held beat left the hold register");
        check_tone(0, 0, 0, 0, 8'h61, 1'b0);
        expect_errors = expect_errors + 1;
        beat(sample(1, 9), 1'b0, 1'b0, 1'b1);
        if (taken_at - release_at < 12) fail("next data tone taken inside the slot of the held one");
        expect_symbols = expect_symbols + 1;
        config_word = 9'h143;

        // Held: a data tone_first that cuts a symbol waits for an update of tone 0
        $display("held data beat cutting a symbol");
        idle(20);
        field(8);
        expect_fields = expect_fields + 1;
        symbol(4, 8, 0, RESET_CFG);
        expect_symbols = expect_symbols + 1;
        symbol(4, 8, 1, RESET_CFG);
        expect_symbols = expect_symbols + 1;
        symbol(4, 8, 2, RESET_CFG);
        expect_symbols = expect_symbols + 1;
        symbol(4, 8, 3, RESET_CFG);
        expect_symbols = expect_symbols + 1;
        beat(sample(0, 9), 1'b0, 1'b1, 1'b0);
        #0.1;
        check_tone(0, 0, 8, 4, RESET_CFG, 1'b0);
        mark = last_symbol_tag;
        track_oldest_valid = 1'b1;
        track_oldest_index = 10'd0;
        track_oldest_symbol = last_symbol_tag;
        beat(sample(1, 9), 1'b0, 1'b0, 1'b0);
        idle(11);
        held_beat(sample(0, 9), 1'b0, 1'b1, 1'b0, "cut symbol");
        expect_holds = expect_holds + 1;
        hold_for(30, "cut symbol");
        track_oldest_valid = 1'b0;
        release_at = cycle;
        idle(2);
        #0.1;
        if (data_cycle != release_at + 1) fail($sformatf("held tone issued %0d cycles after the update", data_cycle - release_at));
        check_tone(0, 0, 8, 4, RESET_CFG, 1'b0);
        if (last_symbol_tag != mark + 1) fail("held tone not tagged as a new symbol");

        // Held: the same under a full tracker queue
        track_full = 1'b1;
        idle(12);
        held_beat(sample(0, 9), 1'b0, 1'b1, 1'b0, "full queue");
        expect_holds = expect_holds + 1;
        hold_for(30, "full queue");
        track_full = 1'b0;
        release_at = cycle;
        idle(2);
        #0.1;
        if (data_cycle != release_at + 1) fail($sformatf("held tone issued %0d cycles after the queue opened", data_cycle - release_at));
        check_tone(0, 0, 8, 4, RESET_CFG, 1'b0);
        if (last_symbol_tag != mark + 2) fail("held tone not tagged as a new symbol");
        beat(sample(1, 9), 1'b0, 1'b0, 1'b1);
        expect_symbols = expect_symbols + 1;
        symbol(2, 8, 5, RESET_CFG);
        expect_symbols = expect_symbols + 1;
        if (holds_seen != expect_holds) fail($sformatf("%0d beats held, expected %0d", holds_seen, expect_holds));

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
        if (holds_seen != expect_holds) fail($sformatf("%0d beats held, expected %0d", holds_seen, expect_holds));
        $display("%0d tones, %0d tracked, %0d fields, %0d symbols, %0d errors, %0d held beats, %0d ready probes",
                 tones_seen, tracks_seen, fields_seen, symbols_seen, errors_seen, holds_seen, ready_probes);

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
