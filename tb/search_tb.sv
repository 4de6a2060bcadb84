// Search and output stage bench

`timescale 1ns / 1ps

// The bench drives the inputs with non-blocking assignments from its stimulus process, so that
// they change after the clock edge that the design samples.
/* verilator lint_off INITIALDLY */
module search_tb;

    parameter SURVIVORS = 10;
    parameter TONES = 400;
    parameter CASES = "tests/cases/search";

    localparam QUEUE = 8;

    reg clk = 1'b0;
    reg reset = 1'b1;

    always #0.5 clk = !clk;

    // Vectors
    reg [495:0] stimulus [0:TONES-1];
    reg [135:0] expect_word [0:TONES-1];

    // Search inputs
    reg         search_valid = 1'b0;
    reg [95:0]  search_z = 96'd0;
    reg [191:0] search_r = 192'd0;
    reg [79:0]  search_inv = 80'd0;
    reg [4:0]   search_order = 5'd0;
    reg [7:0]   search_cfg = 8'd0;
    reg [10:0]  search_index = 11'd0;
    reg         search_in_range = 1'b0;
    reg         search_last = 1'b0;
    reg         search_tracked = 1'b0;
    reg [95:0]  search_y = 96'd0;
    reg         dec_ready = 1'b1;

    wire        result_valid;
    wire [47:0] result_levels;
    wire [4:0]  result_order;
    wire [47:0] result_diagonal;
    wire [7:0]  result_cfg;
    wire [10:0] result_index;
    wire        result_in_range;
    wire        result_last;
    wire        result_tracked;
    wire        dec_valid;
    wire [79:0] dec_data;
    wire        dec_last;
    wire        decision_valid;
    wire [9:0]  decision_index;
    wire [47:0] decision_data;
    wire        credit_return;

    mdet_search #(
        .SURVIVORS (SURVIVORS)
    ) u_search (
        .clk             (clk),
        .reset           (reset),
        .search_valid    (search_valid),
        .search_z        (search_z),
        .search_r        (search_r),
        .search_inv      (search_inv),
        .search_order    (search_order),
        .search_cfg      (search_cfg),
        .search_index    (search_index),
        .search_in_range (search_in_range),
        .search_last     (search_last),
        .search_tracked  (search_tracked),
        .search_y        (search_y),
        .result_valid    (result_valid),
        .result_levels   (result_levels),
        .result_order    (result_order),
        .result_diagonal (result_diagonal),
        .result_cfg      (result_cfg),
        .result_index    (result_index),
        .result_in_range (result_in_range),
        .result_last     (result_last),
        .result_tracked  (result_tracked)
    );

    mdet_output u_output (
        .clk             (clk),
        .reset           (reset),
        .result_valid    (result_valid),
        .result_levels   (result_levels),
        .result_order    (result_order),
        .result_diagonal (result_diagonal),
        .result_cfg      (result_cfg),
        .result_index    (result_index),
        .result_in_range (result_in_range),
        .result_last     (result_last),
        .result_tracked  (result_tracked),
        .dec_valid       (dec_valid),
        .dec_ready       (dec_ready),
        .dec_data        (dec_data),
        .dec_last        (dec_last),
        .decision_valid  (decision_valid),
        .decision_index  (decision_index),
        .decision_data   (decision_data),
        .credit_return   (credit_return)
    );

    // Bookkeeping
    integer cycle = 0;
    integer issued = 0;
    integer leaves = 0;
    integer taken = 0;
    integer tracked_seen = 0;
    integer credits_back = 0;
    integer errors = 0;
    integer issue_cycle [0:TONES-1];
    integer shown_cycle [0:TONES-1];
    integer latency_max = 0;
    integer latency_min = 1000000;
    integer first_take = -1;
    integer last_take = -1;
    integer paced_takes = 0;
    integer next_tracked = 0;
    reg     shown;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Find the next tracked tone from a position
    function integer tracked_from;
        input integer start;
        integer t;
        begin
            tracked_from = TONES;
            for (t = TONES - 1; t >= start; t = t - 1) begin
                if (stimulus[t][394]) begin
                    tracked_from = t;
                end
            end
        end
    endfunction

    // Check the best leaf of every tone
    always @(posedge clk) begin
        if (!reset && result_valid) begin
            if (leaves >= TONES) begin
                $display("ERROR extra result at cycle %0d", cycle);
                errors = errors + 1;
            end else if (result_levels !== expect_word[leaves][128:81]) begin
                if (errors < 10) begin
                    $display("ERROR tone %0d leaf %h, expected %h", leaves, result_levels, expect_word[leaves][128:81]);
                end
                errors = errors + 1;
            end
            leaves = leaves + 1;
        end
    end

    // Check the decision port
    always @(posedge clk) begin
        if (!reset && dec_valid && !shown) begin
            shown_cycle[taken] = cycle;
        end
        if (!reset && dec_valid && dec_ready) begin
            if (taken >= TONES) begin
                $display("ERROR extra decision at cycle %0d", cycle);
                errors = errors + 1;
            end else begin
                if ({dec_last, dec_data} !== expect_word[taken][80:0]) begin
                    if (errors < 10) begin
                        $display("ERROR tone %0d decision %h last %b, expected %h", taken, dec_data, dec_last, expect_word[taken][80:0]);
                    end
                    errors = errors + 1;
                end
                if (!shown) begin
                    shown_cycle[taken] = cycle;
                end
                if (taken < TONES / 2) begin
                    if (shown_cycle[taken] - issue_cycle[taken] > latency_max) begin
                        latency_max = shown_cycle[taken] - issue_cycle[taken];
                    end
                    if (shown_cycle[taken] - issue_cycle[taken] < latency_min) begin
                        latency_min = shown_cycle[taken] - issue_cycle[taken];
                    end
                    if (first_take < 0) begin
                        first_take = cycle;
                    end
                    last_take = cycle;
                    paced_takes = paced_takes + 1;
                end
            end
            taken = taken + 1;
            if (taken % 100 == 0) begin
                $display("decisions checked: %0d", taken);
            end
        end
        shown = dec_valid && !dec_ready;
    end

    // Check the tracker's decisions
    always @(posedge clk) begin
        if (!reset && credit_return) begin
            credits_back = credits_back + 1;
        end
        if (!reset && decision_valid) begin
            next_tracked = tracked_from(next_tracked);
            if (next_tracked >= TONES) begin
                $display("ERROR decision for the tracker without a tracked tone");
                errors = errors + 1;
            end else if (decision_index !== stimulus[next_tracked][390:381] || decision_data !== expect_word[next_tracked][47:0]) begin
                if (errors < 10) begin
                    $display("ERROR tracker decision of tone %0d: %h %h", next_tracked, decision_index, decision_data);
                end
                errors = errors + 1;
            end
            next_tracked = next_tracked + 1;
            tracked_seen = tracked_seen + 1;
        end
    end

    // Offer one tone per 12 cycles while a credit is free
    task issue_tone;
        input integer t;
        begin
            search_valid <= 1'b1;
            search_z <= stimulus[t][95:0];
            search_r <= stimulus[t][287:96];
            search_inv <= stimulus[t][367:288];
            search_order <= stimulus[t][372:368];
            search_cfg <= stimulus[t][380:373];
            search_index <= stimulus[t][391:381];
            search_in_range <= stimulus[t][392];
            search_last <= stimulus[t][393];
            search_tracked <= stimulus[t][394];
            search_y <= stimulus[t][490:395];
            @(posedge clk);
            search_valid <= 1'b0;
        end
    endtask

    integer t;
    integer wait_cycles;
    integer expected_tracked;
    real    interval;

    initial begin
        $readmemh({CASES, "/stimulus.hex"}, stimulus);
        $readmemh($sformatf("%s/expect_k%0d.hex", CASES, SURVIVORS), expect_word);
        shown = 1'b0;
        $display("search bench, survivors %0d, %0d tones", SURVIVORS, TONES);
        repeat (4) @(posedge clk);
        reset <= 1'b0;
        repeat (3) @(posedge clk);

        for (t = 0; t < TONES; t = t + 1) begin
            // hold back the second half's decision port at random
            if (t == TONES / 2) begin
                $display("back-pressure on the decision port from tone %0d", t);
            end
            while (issued - credits_back >= QUEUE) begin
                @(posedge clk);
            end
            issue_tone(t);
            issued = issued + 1;
            for (wait_cycles = 0; wait_cycles < 11; wait_cycles = wait_cycles + 1) begin
                @(posedge clk);
            end
        end

        // drain
        wait_cycles = 0;
        while (taken < TONES && wait_cycles < 5000) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (20) @(posedge clk);

        expected_tracked = 0;
        for (t = 0; t < TONES; t = t + 1) begin
            if (stimulus[t][394]) begin
                expected_tracked = expected_tracked + 1;
            end
        end
        if (taken != TONES || leaves != TONES) begin
            $display("ERROR %0d decisions and %0d leaves for %0d tones", taken, leaves, TONES);
            errors = errors + 1;
        end
        if (tracked_seen != expected_tracked) begin
            $display("ERROR %0d tracker decisions, expected %0d", tracked_seen, expected_tracked);
            errors = errors + 1;
        end
        if (credits_back != taken) begin
            $display("ERROR %0d credits returned for %0d decisions", credits_back, taken);
            errors = errors + 1;
        end

        interval = (paced_takes > 1) ? (last_take - first_take) * 1.0 / (paced_takes - 1) : 0.0;
        $display("FIGURE tone_interval_cycles %0.2f", interval);
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("latency from search_valid to dec_valid: %0d to %0d cycles", latency_min, latency_max);
        $display("most tones waiting for the decision port: %0d", stall_peak);
        $display("cycles per stage: layer 1 %0d, layer 2 %0d, layer 3 %0d, layer 4 %0d, output %0d",
                 stage_time[1] - stage_time[0], stage_time[2] - stage_time[1], stage_time[3] - stage_time[2],
                 stage_time[4] - stage_time[3], stage_time[5] - stage_time[4]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Time the stages of the first tone
    integer stage_time [0:5];
    integer stage;

    initial begin
        for (stage = 0; stage < 6; stage = stage + 1) begin
            stage_time[stage] = -1;
        end
    end

    integer sampled = 0;

    always @(posedge clk) begin
        if (search_valid) begin
            issue_cycle[sampled] = cycle;
            sampled = sampled + 1;
        end
        if (search_valid && stage_time[0] < 0) begin
            stage_time[0] = cycle;
        end
        if (u_search.chain_last[1] && stage_time[1] < 0) begin
            stage_time[1] = cycle;
        end
        if (u_search.chain_last[2] && stage_time[2] < 0) begin
            stage_time[2] = cycle;
        end
        if (u_search.chain_last[3] && stage_time[3] < 0) begin
            stage_time[3] = cycle;
        end
        if (result_valid && stage_time[4] < 0) begin
            stage_time[4] = cycle;
        end
        if (dec_valid && stage_time[5] < 0) begin
            stage_time[5] = cycle;
        end
    end

    // Print each layer's survivors with +trace
    reg trace_on = 1'b0;

    initial begin
        trace_on = $test$plusargs("trace");
    end

    always @(posedge clk) begin
        if (trace_on && u_search.chain_valid[1]) begin
            $display("%0d layer 1 metric %0d path %h", cycle, u_search.chain_metric[1], u_search.chain_path[1]);
        end
        if (trace_on && u_search.chain_valid[2]) begin
            $display("%0d layer 2 metric %0d path %h", cycle, u_search.chain_metric[2], u_search.chain_path[2]);
        end
        if (trace_on && u_search.chain_valid[3]) begin
            $display("%0d layer 3 metric %0d path %h", cycle, u_search.chain_metric[3], u_search.chain_path[3]);
        end
    end

    // Lower dec_ready at random in the second half, with long holds that fill the queue
    integer stall_peak = 0;

    always @(posedge clk) begin
        if (taken >= TONES / 2 && (cycle % 600) < 150) begin
            dec_ready <= 1'b0;
        end else if (taken >= TONES / 2) begin
            dec_ready <= ($urandom % 4) != 0;
        end else begin
            dec_ready <= 1'b1;
        end
        if (issued - credits_back > stall_peak) begin
            stall_peak = issued - credits_back;
        end
    end

endmodule
/* verilator lint_on INITIALDLY */
