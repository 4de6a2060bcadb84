// mdet top-level testbench

`timescale 1ns/1ps

module mdet_tb;

  localparam int STIMULUS_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;
  localparam int CHECKPOINT_DEPTH = 16;
  localparam logic [3:0] NODE_ID = 4'd5;
  localparam longint SLOT_CYCLES = 12;
  localparam longint CREDITS = 8;
  localparam int LATENCY_LIMIT = 76;
  localparam real INTERVAL_LIMIT = 12.0;
  localparam longint CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;
  localparam int RING_QUIET_CYCLES = 4;
  localparam int RING_RELEASE_CYCLES = 2;
  localparam longint SETTLE_CYCLES = 2000;
  localparam longint QUIET_CYCLES = 3000;
  localparam int COUNTER_RETRIES = 3;
  localparam int BEAT_WAIT_LIMIT = 40000;
  localparam int FIRST_BEAT_WAIT_LIMIT = 200;
  localparam int DECISION_WAIT_LIMIT = 2000;
  localparam int MESSAGE_LIMIT = 10;
  localparam int CANDIDATE_LIMIT = 64;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam real EDGE_TOLERANCE_NS = 0.005;
  localparam int TONES = 1024;
  localparam int OTHER_NODE = 9;
  localparam int QUEUE_LIMIT = 64;
  localparam longint SAMPLE_SETTLE_CYCLES = 1000;
  localparam logic [31:0] SAMPLE_FILL = 32'h5a5a_5a5a;
  localparam logic [31:0] PROBE_FILL = 32'ha5a5_a5a5;
  localparam longint PROBE_AFTER_CYCLES = 1000;
  localparam real SNAPSHOT_CYCLES = 256.0;
  localparam real CROSSING_RING_CYCLES = 3.0;

  localparam logic [7:0] REG_CONFIG = 8'd0;
  localparam logic [7:0] REG_TONES = 8'd1;
  localparam logic [7:0] REG_UPDATES = 8'd4;
  localparam logic [7:0] REG_ERRORS = 8'd5;
  localparam logic [7:0] REG_STALLS = 8'd6;
  localparam logic [7:0] REG_ID = 8'd7;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0143;
  localparam logic [31:0] CONFIG_MASK = 32'h0000_01f7;
  localparam logic [31:0] ID_VALUE = 32'h6d64_6574;
  localparam logic [31:0] COUNTER_UNSET = 32'hdead_beef;

  localparam logic [3:0] EVENT_BEAT = 4'd0;
  localparam logic [3:0] EVENT_CONFIG = 4'd1;
  localparam logic [3:0] EVENT_IDLE = 4'd2;
  localparam logic [3:0] EVENT_END = 4'd3;
  localparam logic [3:0] EVENT_CORE_RESET = 4'd4;
  localparam logic [3:0] EVENT_RING_RESET = 4'd5;
  localparam logic [3:0] EVENT_HOLD = 4'd6;

  localparam logic [3:0] ENTRY_MUST = 4'd0;
  localparam logic [3:0] ENTRY_MAY = 4'd1;
  localparam logic [3:0] ENTRY_END = 4'd2;

  localparam int KIND_OTHER = 0;
  localparam int KIND_DECISION = 1;
  localparam int KIND_LATENCY = 2;
  localparam int KIND_LEVEL = 3;
  localparam string KIND_NAMES [4] = '{"protocol", "decision", "latency", "sent level"};

  localparam logic [3:0] ITEM_FRAME = 4'd0;
  localparam logic [3:0] ITEM_RESET = 4'd1;

  localparam int FRAMING_AFTER_LAST = 0;
  localparam int FRAMING_FIELD = 1;
  localparam int FRAMING_SYMBOL = 2;
  localparam int FRAMING_DISCARD = 3;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tone_valid = 1'b0;
  wire tone_ready;
  logic [95:0] tone_data = '0;
  logic tone_train = 1'b0;
  logic tone_first = 1'b0;
  logic tone_last = 1'b0;
  wire dec_valid;
  logic dec_ready = 1'b1;
  wire [79:0] dec_data;
  wire dec_last;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in = '0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_frame;
  logic [3:0] ring_node_id = NODE_ID;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  mdet dut (
    .clk(clk),
    .rst_n(rst_n),
    .tone_valid(tone_valid),
    .tone_ready(tone_ready),
    .tone_data(tone_data),
    .tone_train(tone_train),
    .tone_first(tone_first),
    .tone_last(tone_last),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string test_name = "workload";
  string then_name = "";
  logic [103:0] stimulus [STIMULUS_DEPTH];
  logic [95:0] expected [EXPECT_DEPTH];
  logic [31:0] counters [8];
  logic [31:0] checkpoint_counters [5 * CHECKPOINT_DEPTH];
  logic [48:0] sent_levels [EXPECT_DEPTH];
  int sent_symbols [EXPECT_DEPTH];
  int stimulus_count = 0;
  int expect_count = 0;
  int training_beats = 0;
  int data_beats = 0;
  int data_symbols = 0;
  int core_resets = 0;
  int ring_resets = 0;
  int config_writes = 0;
  int holds = 0;
  int checkpoints = 0;
  int checkpoints_done = 0;
  int edge_resets = 0;
  int may_entries = 0;
  longint idle_total = 0;
  longint hold_total = 0;
  longint reset_hold_total = 0;

  // Run state
  real period_ns = 0.8928;
  real low_ns = 0.4464;
  longint cycle = 0;
  longint hold_until = 0;
  int errors = 0;
  int kind_errors [4] = '{0, 0, 0, 0};
  bit exact = 1'b0;
  bit latency_checked = 1'b0;
  bit workload = 1'b0;
  bit case_active = 1'b1;
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  logic [31:0] expected_config = CONFIG_RESET;
  logic [31:0] random_state = 32'h1d87_2b41;

  // Core monitor state
  longint accepted_since_reset = 0;
  longint handed_since_reset = 0;
  longint handed_total = 0;
  longint stalls_since_reset = 0;
  longint last_handover = 0;
  longint last_tone_start = 0;
  bit tone_start_valid = 1'b0;
  int training_column = 0;
  bit core_reset_seen = 1'b0;
  bit stall_pending = 1'b0;
  logic [80:0] stall_decision = '0;
  bit presented = 1'b0;
  longint rise_cycle = 0;
  longint accept_cycles [$];
  int latency_max = 0;
  longint latency_count = 0;
  bit previous_handed_valid = 1'b0;
  bit previous_handed_last = 1'b0;
  longint previous_handed_cycle = 0;
  longint interval_sum = 0;
  longint interval_count = 0;
  int candidates [$];
  int decision_number = 0;
  logic [80:0] phase_decisions [$];
  bit levels_given = 1'b0;
  int level_tones = 0;
  int level_misses = 0;
  int level_unaligned = 0;
  int level_first_symbol = -1;
  int level_last_symbol = -1;

  // Reset window state
  int window_beats = 0;
  int window_beats_total = 0;
  int edge_window_beats_total = 0;
  int last_window_beats = 0;
  bit reset_goes_on = 1'b0;
  bit last_reset_goes_on = 1'b0;
  int core_reset_count = 0;
  longint last_accept_cycle = 0;
  bit window_stall = 1'b0;

  // Pacing state
  longint gap_events = 0;
  bit field_open = 1'b0;
  longint field_first_cycle = 0;
  longint field_tone_cycle = 0;
  longint field_beat_cycle = 0;
  longint field_gaps = 0;
  int field_tones = 0;
  int field_misses = 0;
  longint field_gap_max = 0;
  longint field_held = 0;
  bit field_waiting = 1'b0;
  longint field_end_cycle = 0;
  longint field_end_gaps = 0;
  int field_end_tones = 0;
  int fields_checked = 0;
  longint full_field_span = -1;
  int field_sizes [$];
  longint field_waits [$];
  bit symbol_open = 1'b0;
  longint symbol_first_cycle = 0;
  longint symbol_beat_cycle = 0;
  longint symbol_gaps = 0;
  int symbol_tones = 0;
  int symbol_misses = 0;
  longint symbol_gap_max = 0;
  longint symbol_lead = -1;
  longint symbol_miss_cycle = -1;
  int symbol_miss_tone = -1;
  int symbol_number = 0;
  bit symbols_full = 1'b0;
  bit previous_symbol_full = 1'b0;
  longint previous_symbol_cycle = 0;
  longint previous_symbol_gaps = 0;
  int symbols_checked = 0;

  // Tracker queue state
  int framing = FRAMING_AFTER_LAST;
  int framing_tone = 0;
  int framing_column = 0;
  int framing_count = 0;
  int framing_symbol = 0;
  bit framing_refresh = 1'b0;
  longint tracked_since_reset = 0;
  longint beats_since_reset = 0;
  longint lasts_since_reset = 0;
  realtime core_assert_ns = -1.0;
  longint snapshot_reads = 0;
  longint probes_done = 0;
  longint updates_sampled = 0;
  longint queue_bound = 0;
  longint queue_bound_max = 0;
  longint core_reset_end = 0;
  int queue_limit = QUEUE_LIMIT;
  int samples_taken = 0;
  int samples_used = 0;

  // Ring state
  logic [63:0] ring_items [$];
  longint ring_items_pushed = 0;
  longint ring_items_done = 0;
  bit foreign_enable = 1'b0;
  int ring_position = -1;
  logic [31:0] ring_read_values [$];
  longint foreign_frames = 0;
  longint ring_bytes_checked = 0;

  // Report errors
  task automatic report_kind(input int kind, input string text);
    errors++;
    kind_errors[kind]++;
    if (kind_errors[kind] <= MESSAGE_LIMIT) $display("mdet_tb: error at cycle %0d: %s", cycle, text);
    if (kind_errors[kind] == MESSAGE_LIMIT + 1) $display("mdet_tb: further %s errors not shown", KIND_NAMES[kind]);
  endtask

  task automatic report_error(input string text);
    report_kind(KIND_OTHER, text);
  endtask

  task automatic abort_run(input string text);
    report_error(text);
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state = {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
    return random_state;
  endfunction

  function automatic string decision_text(input logic [80:0] decision);
    return $sformatf("last %0d index %03x %03x %03x %03x gain %02x %02x %02x %02x",
                     decision[80], decision[11:0], decision[23:12], decision[35:24], decision[47:36],
                     decision[55:48], decision[63:56], decision[71:64], decision[79:72]);
  endfunction

  // Clocks
  initial begin : core_clock
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8928;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS) ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // Drive dec_ready
  initial begin : decision_ready
    forever begin
      @(negedge clk);
      dec_ready = (cycle >= hold_until);
    end
  end

  // Follow both reset synchronizers
  logic [1:0] core_released;
  logic [1:0] ring_released;
  wire core_in_reset = (test_mode === 1'b1) ? (rst_n !== 1'b1) : !core_released[1];
  wire ring_in_reset = (test_mode === 1'b1) ? (ring_rst_n !== 1'b1) : !ring_released[1];

  initial begin : synchronizers
    core_released = 2'b11;
    ring_released = 2'b11;
  end

  // Check that outputs change only just after their clock edge
  realtime clk_rise;
  realtime ring_clk_rise;
  int edge_errors = 0;

  initial begin : core_edges
    clk_rise = -1.0;
    forever begin
      @(posedge clk);
      clk_rise = $realtime;
    end
  end

  initial begin : ring_edges
    ring_clk_rise = -1.0;
    forever begin
      @(posedge ring_clk);
      ring_clk_rise = $realtime;
    end
  end

  initial forever begin : core_output_changes
    @(tone_ready or dec_valid or dec_data or dec_last);
    if (test_mode === 1'b0 && clk_rise >= 0.0 && $realtime - clk_rise > EDGE_TOLERANCE_NS) begin
      edge_errors++;
      report_error($sformatf("core output changed at %0.3f ns, %0.3f ns after the last rising edge of clk (tone_ready %0d dec_valid %0d rst_n %0d)",
                             $realtime, $realtime - clk_rise, tone_ready, dec_valid, rst_n));
    end
  end

  initial forever begin : ring_output_changes
    @(ring_out or ring_out_frame);
    if (test_mode === 1'b0 && ring_clk_rise >= 0.0 && $realtime - ring_clk_rise > EDGE_TOLERANCE_NS) begin
      edge_errors++;
      report_error($sformatf("ring output changed at %0.3f ns, %0.3f ns after the last rising edge of ring_clk (ring_rst_n %0d)",
                             $realtime, $realtime - ring_clk_rise, ring_rst_n));
    end
  end

  // Expected decisions
  function automatic logic [3:0] entry_kind(input int position);
    if (position >= expect_count) return ENTRY_END;
    return expected[position][95:92];
  endfunction

  function automatic int run_end(input int position);
    int p = position;
    while (entry_kind(p) == ENTRY_MAY) p++;
    return p;
  endfunction

  function automatic bit entry_matches(input int position, input logic [80:0] decision);
    return entry_kind(position) != ENTRY_END && expected[position][80:0] == decision;
  endfunction

  function automatic string entry_place(input int position);
    int symbol = 0;
    int tone = 0;
    for (int i = 0; i < position && i < expect_count; i++) begin
      if (expected[i][80]) begin
        symbol++;
        tone = 0;
      end else begin
        tone++;
      end
    end
    return $sformatf("entry %0d, symbol %0d tone %0d", position, symbol, tone);
  endfunction

  task automatic add_candidate(ref int list [$], input int position);
    foreach (list[i]) if (list[i] == position) return;
    list.push_back(position);
  endtask

  // Match a decision against every alignment that the lost groups allow
  task automatic check_decision(input logic [80:0] decision);
    int next [$];
    int p;
    int q;
    decision_number++;
    check_sent_levels(decision);
    foreach (candidates[i]) begin
      p = candidates[i];
      if (entry_matches(p, decision)) add_candidate(next, p + 1);
      if (entry_kind(p) == ENTRY_MAY) begin
        q = run_end(p);
        if (entry_matches(q, decision)) add_candidate(next, q + 1);
      end
    end
    if (next.size() == 0) begin
      p = candidates[0];
      if (entry_kind(p) == ENTRY_MAY && entry_kind(run_end(p)) != ENTRY_END) p = run_end(p);
      if (entry_kind(p) == ENTRY_END) begin
        report_kind(KIND_DECISION, $sformatf("decision %0d not expected (%s)", decision_number, decision_text(decision)));
        next.push_back(p);
      end else begin
        report_kind(KIND_DECISION, $sformatf("decision %0d mismatch at %s: got %s, expected %s", decision_number,
                               entry_place(p), decision_text(decision), decision_text(expected[p][80:0])));
        next.push_back(p + 1);
      end
    end
    if (next.size() > CANDIDATE_LIMIT) abort_run("decision list too ambiguous to follow");
    candidates = next;
  endtask

  // Compare the level indices with those sent, where the case gives them and the place in the list is certain
  task automatic check_sent_levels(input logic [80:0] decision);
    int p;
    int wrong;
    if (candidates.size() != 1 || entry_kind(candidates[0]) != ENTRY_MUST) begin
      level_unaligned++;
      return;
    end
    p = candidates[0];
    if (!sent_levels[p][48]) return;
    level_tones++;
    wrong = 0;
    for (int s = 0; s < 4; s++) if (decision[12 * s +: 12] !== sent_levels[p][12 * s +: 12]) wrong++;
    if (wrong == 0) return;
    level_misses++;
    if (level_first_symbol < 0) level_first_symbol = sent_symbols[p];
    level_last_symbol = sent_symbols[p];
    report_kind(KIND_LEVEL, $sformatf("decision %0d (symbol %0d of its case, %s) has %0d streams off the levels sent: got %s, sent %03x %03x %03x %03x",
                                      decision_number, sent_symbols[p], entry_place(p), wrong, decision_text(decision),
                                      sent_levels[p][11:0], sent_levels[p][23:12], sent_levels[p][35:24], sent_levels[p][47:36]));
  endtask

  task automatic check_decisions_complete();
    int p;
    foreach (candidates[i]) if (entry_kind(run_end(candidates[i])) == ENTRY_END) return;
    p = run_end(candidates[0]);
    report_kind(KIND_DECISION, $sformatf("%0d decisions received, first missing one is %s (%s)", decision_number,
                           entry_place(p), decision_text(expected[p][80:0])));
  endtask

  // Core port monitor
  initial forever begin : core_monitor
    logic accepted;
    logic handed;
    logic in_reset;
    logic [80:0] decision;
    int latency;
    string window_note;
    @(posedge clk);
    cycle = cycle + 1;
    in_reset = core_in_reset;
    core_released = {core_released[0], rst_n === 1'b1};

    // Skip the cycles before the first core reset asserts, because the block runs from its power-up state until then
    if (!core_armed && !in_reset) continue;

    accepted = (tone_valid === 1'b1) && (tone_ready === 1'b1);
    handed = (dec_valid === 1'b1) && (dec_ready === 1'b1);
    decision = {dec_last, dec_data};

    // Check the cycles after the asserting edge, where the direct reset of test_mode may leave dec_valid for one cycle
    if (in_reset) begin
      if (core_armed && tone_ready !== 1'b0) report_error("tone_ready high while the core is in reset");
      if (core_armed && (test_mode !== 1'b1 || core_reset_seen) && dec_valid !== 1'b0)
        report_error("dec_valid high while the core is in reset");
    end else if (core_armed) begin
      if ($isunknown(tone_ready) || $isunknown(dec_valid)) report_error("tone_ready or dec_valid unknown after reset");
      if (stall_pending && (dec_valid !== 1'b1 || decision !== stall_decision))
        report_error($sformatf("decision changed while dec_ready was low: %s became %s",
                               decision_text(stall_decision), decision_text(decision)));
    end

    // Count beats taken after rst_n fell and before the reset asserted
    if (!in_reset && rst_n === 1'b0 && dec_valid === 1'b1 && dec_ready !== 1'b1) window_stall = 1'b1;
    if (accepted && !in_reset && rst_n === 1'b0) begin
      window_beats++;
      window_beats_total++;
      if (reset_goes_on) edge_window_beats_total++;
    end

    // Track admissions
    if (accepted) last_accept_cycle = cycle;
    if (accepted && !in_reset) begin
      beats_since_reset++;
      if (tone_last) lasts_since_reset++;
      follow_beat(tone_train, tone_first, tone_last);
      if (!tone_train) begin
        if (exact) begin
          if (accepted_since_reset - handed_since_reset >= CREDITS)
            report_error($sformatf("data tone admitted with %0d tones in flight", accepted_since_reset - handed_since_reset));
          if (tone_start_valid && cycle - last_tone_start < SLOT_CYCLES)
            report_error($sformatf("data tone admitted %0d cycles after the previous tone", cycle - last_tone_start));
          accept_cycles.push_back(cycle);
        end
        accepted_since_reset++;
        last_tone_start = cycle;
        tone_start_valid = 1'b1;
        track_data_beat();
      end else begin
        training_column = tone_first ? 0 : (training_column + 1) % 4;
        if (training_column == 0) begin
          if (exact && tone_start_valid && cycle - last_tone_start < SLOT_CYCLES)
            report_error($sformatf("training tone admitted %0d cycles after the previous tone", cycle - last_tone_start));
          last_tone_start = cycle;
          tone_start_valid = 1'b1;
        end
        track_training_beat();
      end
    end

    // Track decisions
    if (dec_valid === 1'b1 && !presented) begin
      presented = 1'b1;
      rise_cycle = cycle;
    end
    if (dec_valid === 1'b1 && dec_ready !== 1'b1 && !in_reset) stalls_since_reset++;
    if (handed) begin
      handed_total++;
      handed_since_reset++;
      last_handover = cycle;
      if (exact && accept_cycles.size() == 0) report_error("decision handed over with no data tone in flight");
      if (exact && accept_cycles.size() > 0) begin
        latency = int'(rise_cycle - accept_cycles.pop_front());
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency_checked && latency > LATENCY_LIMIT)
          report_kind(KIND_LATENCY, $sformatf("decision %0d came %0d cycles after its tone", decision_number + 1, latency));
      end
      if (previous_handed_valid && !previous_handed_last && holds == 0) begin
        interval_sum += cycle - previous_handed_cycle;
        interval_count++;
      end
      previous_handed_valid = 1'b1;
      previous_handed_last = dec_last;
      previous_handed_cycle = cycle;
      if (case_active) check_decision(decision);
      else phase_decisions.push_back(decision);
      presented = 1'b0;
    end
    stall_pending = !in_reset && (dec_valid === 1'b1) && (dec_ready !== 1'b1);
    stall_decision = decision;

    // Clear the bookkeeping of a core reset
    if (in_reset) begin
      if (!core_reset_seen) core_assert_ns = $realtime - period_ns;
      if (!core_reset_seen && core_armed) begin
        core_reset_count++;
        last_window_beats = window_beats;
        last_reset_goes_on = reset_goes_on;
        window_note = "";
        if (window_stall) window_note = ", with a decision waiting at the port";
        if (case_active || window_beats > 0)
          $display("mdet_tb: core reset asserted at cycle %0d, %0d beats taken after rst_n fell, the last in cycle %0d%s", cycle - 1,
                   window_beats, last_accept_cycle, window_note);
      end
      core_reset_seen = core_armed;
      core_armed = 1'b1;
      window_beats = 0;
      window_stall = 1'b0;
      reset_goes_on = 1'b0;
      accepted_since_reset = 0;
      handed_since_reset = 0;
      stalls_since_reset = 0;
      accept_cycles.delete();
      presented = 1'b0;
      previous_handed_valid = 1'b0;
      tone_start_valid = 1'b0;
      stall_pending = 1'b0;
      field_open = 1'b0;
      field_waiting = 1'b0;
      symbol_open = 1'b0;
      previous_symbol_full = 1'b0;
      framing = FRAMING_AFTER_LAST;
      framing_count = 0;
      framing_symbol = 0;
      tracked_since_reset = 0;
      beats_since_reset = 0;
      lasts_since_reset = 0;
      updates_sampled = 0;
      core_reset_end = cycle;
    end else begin
      core_reset_seen = 1'b0;
    end
  end

  // Measure the slots of a training field
  task automatic track_training_beat();
    longint span;
    longint expected_span;
    longint gap;
    symbol_open = 1'b0;
    previous_symbol_full = 1'b0;
    field_waiting = 1'b0;
    if (tone_first) begin
      field_open = 1'b1;
      field_first_cycle = cycle;
      field_gaps = gap_events;
      field_tones = 0;
      field_misses = 0;
      field_gap_max = 0;
      field_held = 0;
    end
    if (!field_open) return;

    // A first beat held for tracker updates goes on in the cycle before column 1
    if (training_column == 1 && field_tones == 1 && cycle - field_beat_cycle > 1) begin
      field_held = cycle - field_beat_cycle - 1;
      $display("mdet_tb: first beat of the field held for %0d cycles while tracker updates finished", field_held);
      field_first_cycle = cycle - 1;
      field_tone_cycle = cycle - 1;
      field_beat_cycle = cycle - 1;
    end
    if (training_column == 0) begin
      if (field_tones > 0) begin
        gap = cycle - field_tone_cycle;
        if (gap != SLOT_CYCLES) field_misses++;
        if (gap > field_gap_max) field_gap_max = gap;
      end
      field_tone_cycle = cycle;
      field_tones++;
    end else if (cycle - field_beat_cycle != 1) begin
      field_misses++;
    end
    field_beat_cycle = cycle;
    if (!tone_last) return;

    // Close the field and check its pace
    field_open = 1'b0;
    span = cycle - field_first_cycle;
    expected_span = SLOT_CYCLES * longint'(field_tones) - SLOT_CYCLES + 3;
    if (training_column == 3 && field_tones >= 16)
      $display("mdet_tb: training field of %0d tones taken in %0d cycles from its first to its last beat (12 x %0d + 3 = %0d), %0d beats off their slot, longest tone gap %0d",
               field_tones, span, field_tones - 1, expected_span, field_misses, field_gap_max);
    if (training_column == 3 && latency_checked && gap_events == field_gaps) begin
      fields_checked++;
      if (span != expected_span || field_misses != 0)
        report_error($sformatf("training field of %0d tones took %0d cycles from its first to its last beat, expected %0d (%0d beats off their slot)",
                               field_tones, span, expected_span, field_misses));
    end
    if (training_column == 3 && field_tones == TONES) full_field_span = span;
    field_waiting = (training_column == 3);
    field_end_cycle = cycle;
    field_end_gaps = gap_events;
    field_end_tones = field_tones;
    symbols_full = 1'b1;
    symbol_number = 0;
  endtask

  // Measure the slots of a data symbol
  task automatic track_data_beat();
    longint gap;
    longint span;
    bit full;
    field_open = 1'b0;

    // Time the first data tone after a field
    if (field_waiting) begin
      field_waiting = 1'b0;
      if (gap_events == field_end_gaps) begin
        $display("mdet_tb: first data tone taken %0d cycles after the last beat of the %0d-tone field", cycle - field_end_cycle,
                 field_end_tones);
        field_sizes.push_back(field_end_tones);
        field_waits.push_back(cycle - field_end_cycle);
      end
    end

    if (tone_first) begin
      symbol_open = 1'b1;
      symbol_first_cycle = cycle;
      symbol_gaps = gap_events;
      symbol_tones = 0;
      symbol_misses = 0;
      symbol_gap_max = 0;
      symbol_miss_cycle = -1;
      symbol_miss_tone = -1;
      symbol_lead = (previous_symbol_full && previous_symbol_gaps == gap_events) ? cycle - previous_symbol_cycle : -1;
    end else if (symbol_open) begin
      gap = cycle - symbol_beat_cycle;
      if (gap != SLOT_CYCLES && symbol_misses == 0) begin
        symbol_miss_cycle = cycle;
        symbol_miss_tone = symbol_tones;
      end
      if (gap != SLOT_CYCLES) symbol_misses++;
      if (gap > symbol_gap_max) symbol_gap_max = gap;
    end
    if (!symbol_open) return;
    symbol_beat_cycle = cycle;
    symbol_tones++;
    if (!tone_last) return;

    // Close the symbol; with full-length symbols no ordering wait may hold
    symbol_open = 1'b0;
    span = cycle - symbol_first_cycle;
    full = (symbol_tones >= TONES) && (gap_events == symbol_gaps);
    if (symbol_tones >= TONES && symbol_misses > 0)
      $display("mdet_tb: data symbol %0d: first beat off its slot at tone %0d in cycle %0d", symbol_number, symbol_miss_tone,
               symbol_miss_cycle);
    if (symbol_tones >= TONES)
      $display("mdet_tb: data symbol %0d after the field: %0d tones taken in %0d cycles from first to last beat (%0.2f a tone), longest gap %0d, %0d beats off their slot, first beat %0d cycles after the previous symbol's last",
               symbol_number, symbol_tones, span, real'(span) / real'(symbol_tones - 1), symbol_gap_max, symbol_misses, symbol_lead);
    if (latency_checked && full && symbols_full) begin
      symbols_checked++;
      if (symbol_misses != 0 || (symbol_lead >= 0 && symbol_lead != SLOT_CYCLES))
        report_error($sformatf("data symbol %0d of %0d tones: %0d beats off their 12-cycle slot (longest gap %0d, first at tone %0d in cycle %0d), first beat %0d cycles after the previous symbol",
                               symbol_number, symbol_tones, symbol_misses, symbol_gap_max, symbol_miss_tone, symbol_miss_cycle,
                               symbol_lead));
    end
    symbols_full = symbols_full && (symbol_tones >= TONES);
    previous_symbol_full = (symbol_tones >= TONES);
    previous_symbol_cycle = cycle;
    previous_symbol_gaps = gap_events;
    symbol_number++;
  endtask

  // Follow the framing of the input to find the data tones selected for tracking
  task automatic follow_beat(input bit train, input bit first, input bit last);
    bit tracked;
    if (first) begin
      if (framing == FRAMING_FIELD) framing_count = 0;
      framing = train ? FRAMING_FIELD : FRAMING_SYMBOL;
      framing_tone = 0;
      framing_column = 0;
      if (train) begin
        framing_count = 0;
        framing_symbol = 0;
      end else begin
        framing_refresh = expected_config[8];
      end
    end
    case (framing)
      FRAMING_DISCARD: if (last) framing = FRAMING_AFTER_LAST;
      FRAMING_FIELD: begin
        if (!train || (framing_column == 0 && framing_tone >= TONES) || (last && framing_column != 3)) begin
          framing_count = 0;
          framing = last ? FRAMING_AFTER_LAST : FRAMING_DISCARD;
        end else if (framing_column < 3) begin
          framing_column++;
        end else begin
          framing_column = 0;
          if (framing_tone < TONES) framing_tone++;
          if (last) begin
            framing_count = framing_tone;
            framing = FRAMING_AFTER_LAST;
          end
        end
      end
      FRAMING_SYMBOL: begin
        tracked = framing_refresh && (framing_tone < framing_count) && (framing_tone % 4 == framing_symbol % 4);
        if (framing_tone < TONES) framing_tone++;
        if (last) begin
          framing_symbol = (framing_symbol + 1) % 256;
          framing = FRAMING_AFTER_LAST;
        end
        if (tracked) admit_tracked();
      end
      default: ;
    endcase
  endtask

  // Bound the tracker queue by the tracked tones taken since the reset less the largest UPDATES sample. A
  // sample counts the write-backs up to an older snapshot, so the bound never falls below the queue.
  task automatic admit_tracked();
    tracked_since_reset++;
    queue_bound = tracked_since_reset - updates_sampled;
    if (queue_bound > queue_bound_max) queue_bound_max = queue_bound;
    if (queue_bound > longint'(queue_limit))
      report_error($sformatf("tracker queue may hold %0d tones, more than %0d (%0d tracked tones taken, UPDATES at least %0d)",
                             queue_bound, queue_limit, tracked_since_reset, updates_sampled));
  endtask

  // Take an UPDATES sample, unless the ring side may still hold a snapshot from before the last core reset
  task automatic take_sample(input logic [31:0] value, input longint taken);
    samples_taken++;
    if (!core_armed || taken <= core_reset_end + SAMPLE_SETTLE_CYCLES) return;
    samples_used++;
    if (longint'(value) > tracked_since_reset)
      report_error($sformatf("UPDATES reads %0d with %0d tracked tones taken since the reset", value, tracked_since_reset));
    if (longint'(value) > updates_sampled) updates_sampled = longint'(value);
  endtask

  // Largest value that a counter may show from counts made since the last core reset; -1 for other registers
  function automatic longint counter_bound(input logic [7:0] register);
    case (register)
      8'd1: return handed_since_reset;
      8'd2, 8'd3: return lasts_since_reset;
      8'd4: return tracked_since_reset;
      8'd5: return beats_since_reset;
      8'd6: return stalls_since_reset;
      default: return -1;
    endcase
  endfunction

  // A counter read whose address byte came 256 core cycles and the crossing after a core reset asserted may show
  // only counts made since that reset
  task automatic check_snapshot(input logic [7:0] register, input logic [31:0] value, input bit due, input longint bound,
                                input realtime age_ns);
    string names [8];
    names = '{"CONFIG", "TONES", "SYMBOLS", "FIELDS", "UPDATES", "ERRORS", "STALLS", "ID"};
    if (!due || bound < 0) return;
    snapshot_reads++;
    if ($isunknown(value) || longint'(value) > bound)
      report_error($sformatf("%s reads %0d %0.0f core cycles after a core reset asserted, with %0d counted since",
                             names[register[2:0]], value, age_ns / period_ns, bound));
  endtask

  // Read the status counters in turn over the ring until the given cycle
  task automatic probe_counters(input longint stop_cycle);
    while (cycle < stop_cycle) begin
      for (int r = 1; r <= 6 && cycle < stop_cycle; r++) begin
        ring_push(frame_item(1'b0, NODE_ID, 8'(r), PROBE_FILL, 6));
        ring_wait(ring_items_pushed);
      end
    end
  endtask

  // Hold rst_n low for many cycles with the ring running, and read the counters through it and after it
  task automatic core_reset_long(input longint hold);
    longint release_cycle;
    @(negedge clk);
    tone_valid = 1'b0;
    rst_n = 1'b0;
    release_cycle = cycle + hold;
    fork
      probe_counters(release_cycle + PROBE_AFTER_CYCLES);
    join_none
    wait_cycles(hold);
    @(negedge clk);
    rst_n = 1'b1;
    $display("mdet_tb: rst_n low for %0d cycles until cycle %0d, counters read %0d times so far", hold, cycle, probes_done);
  endtask

  // Protocol assertions
  assert property (@(posedge clk) disable iff (core_in_reset || !core_armed)
                   (dec_valid && !dec_ready) |=> (dec_valid && $stable(dec_data) && $stable(dec_last)))
    else $error("decision not held while dec_ready was low");

  assert property (@(posedge clk) disable iff (core_in_reset || !core_armed) !$isunknown({tone_ready, dec_valid}))
    else $error("tone_ready or dec_valid unknown");

  assert property (@(posedge clk) disable iff (!core_armed) core_in_reset |-> !tone_ready)
    else $error("tone_ready high during core reset");

  assert property (@(posedge clk) disable iff (!core_armed || test_mode) core_in_reset |-> !dec_valid)
    else $error("dec_valid high during core reset");

  assert property (@(posedge ring_clk) disable iff (ring_in_reset || !ring_armed) !$isunknown({ring_out, ring_out_frame}))
    else $error("ring output unknown");

  // Ring driver
  initial begin : ring_server
    logic [63:0] item;
    bit active;
    bit driven;
    int position;
    int quiet;
    logic [31:0] noise;
    active = 1'b0;
    position = 0;
    quiet = 0;
    item = '0;
    forever begin
      @(negedge ring_clk);
      driven = 1'b0;
      while (!driven) begin
        if (!active && ring_items.size() > 0) begin
          item = ring_items.pop_front();
          active = 1'b1;
          position = 0;
        end
        if (!active) begin
          noise = next_random();
          ring_in = (quiet > 0) ? 8'h00 : noise[7:0];
          ring_in_frame = 1'b0;
          if (quiet > 0) quiet--;
          driven = 1'b1;
        end else if (item[63:60] == ITEM_FRAME) begin
          ring_position = position;
          ring_in = item[8 * position +: 8];
          ring_in_frame = (position == 0);
          position++;
          if (position == int'(item[59:56])) begin
            active = 1'b0;
            ring_position = -1;
            ring_items_done++;
          end
          driven = 1'b1;
        end else if (position < int'(item[31:0])) begin
          noise = next_random();
          ring_rst_n = 1'b0;
          ring_in = noise[7:0];
          ring_in_frame = noise[8];
          position++;
          driven = 1'b1;
        end else if (position < int'(item[31:0]) + int'(item[59:56])) begin
          // Keep the ring idle until the reset synchronizer has released
          ring_rst_n = 1'b1;
          ring_in = 8'h00;
          ring_in_frame = 1'b0;
          position++;
          driven = 1'b1;
        end else begin
          ring_rst_n = 1'b1;
          active = 1'b0;
          quiet = RING_QUIET_CYCLES;
          ring_items_done++;
        end
      end
    end
  end

  function automatic logic [63:0] frame_item(input bit write, input logic [3:0] node, input logic [7:0] register,
                                             input logic [31:0] data, input int bytes);
    return {ITEM_FRAME, 4'(bytes), 8'h00, data, register, write, 3'b000, node};
  endfunction

  function automatic logic [63:0] reset_item(input int cycles, input int release_cycles = RING_RELEASE_CYCLES);
    return {ITEM_RESET, 4'(release_cycles), 24'h0, 32'(cycles)};
  endfunction

  task automatic ring_push(input logic [63:0] item);
    ring_items.push_back(item);
    ring_items_pushed++;
  endtask

  task automatic ring_wait(input longint ticket);
    while (ring_items_done < ticket) @(posedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [31:0] data);
    ring_push(frame_item(1'b1, NODE_ID, register, data, 6));
    ring_wait(ring_items_pushed);
  endtask

  task automatic ring_read_result(output logic [31:0] data);
    while (ring_read_values.size() == 0) @(posedge ring_clk);
    data = ring_read_values.pop_front();
  endtask

  task automatic ring_read(input logic [7:0] register, output logic [31:0] data);
    ring_push(frame_item(1'b0, NODE_ID, register, 32'hc3c3_c3c3, 6));
    ring_read_result(data);
  endtask

  task automatic ring_expect(input logic [7:0] register, input logic [31:0] value, input logic [31:0] mask,
                             input string name);
    logic [31:0] data;
    ring_read(register, data);
    if ((data & mask) !== (value & mask))
      report_error($sformatf("%s reads %08x, expected %08x", name, data, value));
  endtask

  task automatic ring_quiesce();
    foreign_enable = 1'b0;
    ring_wait(ring_items_pushed);
    repeat (2) @(posedge ring_clk);
  endtask

  // Foreign ring traffic
  initial begin : foreign_traffic
    logic [31:0] choice;
    logic [3:0] node;
    forever begin
      choice = next_random();
      repeat (8 + int'(choice[4:0])) @(posedge ring_clk);
      if (foreign_enable && ring_items.size() == 0) begin
        // Read UPDATES ahead of the foreign frame, so that a ring reset in mid-frame still cuts the foreign frame
        ring_push(frame_item(1'b0, NODE_ID, REG_UPDATES, SAMPLE_FILL, 6));
        choice = next_random();
        node = choice[3:0];
        if (node == NODE_ID) node = node + 4'd1;
        ring_push(frame_item(choice[4], node, choice[15:8], next_random(), (choice[7:5] == 3'd0) ? 3 : 6));
        foreign_frames++;
      end
    end
  end

  // Ring port monitor
  initial begin : ring_monitor
    logic in_reset;
    bit previous_valid;
    bit previous_replace;
    logic [7:0] previous_byte;
    logic previous_frame;
    int position;
    int previous_position;
    logic [7:0] header;
    logic [7:0] address;
    longint address_cycle;
    bit sample_frame;
    bit probe_frame;
    realtime address_ns;
    bit snapshot_due;
    longint snapshot_bound;
    realtime snapshot_age_ns;
    logic [31:0] value;
    previous_valid = 1'b0;
    previous_replace = 1'b0;
    previous_byte = '0;
    previous_frame = 1'b0;
    position = 6;
    previous_position = 6;
    header = '0;
    address = '0;
    address_cycle = 0;
    sample_frame = 1'b0;
    probe_frame = 1'b0;
    address_ns = 0.0;
    snapshot_due = 1'b0;
    snapshot_bound = 0;
    snapshot_age_ns = 0.0;
    value = '0;
    forever begin
      @(posedge ring_clk);
      in_reset = ring_in_reset;
      ring_released = {ring_released[0], ring_rst_n === 1'b1};

      // Check the byte taken at the previous edge; the direct reset of test_mode may clear it or leave it
      if (ring_armed && in_reset && test_mode === 1'b1 && previous_valid && ring_out === 8'h00 && ring_out_frame === 1'b0) begin
        ring_bytes_checked++;
      end else if (ring_armed && in_reset && !(test_mode === 1'b1 && previous_valid)) begin
        if (ring_out !== 8'h00 || ring_out_frame !== 1'b0)
          report_error($sformatf("ring output %02x frame %0d while the ring node is in reset", ring_out, ring_out_frame));
      end else if (ring_armed && previous_valid) begin
        ring_bytes_checked++;
        if (ring_out_frame !== previous_frame)
          report_error($sformatf("ring frame bit %0d passed as %0d", previous_frame, ring_out_frame));
        if (previous_replace) begin
          value[8 * (previous_position - 2) +: 8] = ring_out;
          if (previous_position == 5) check_snapshot(address, value, snapshot_due, snapshot_bound, snapshot_age_ns);
          if (previous_position == 5 && sample_frame) take_sample(value, address_cycle);
          else if (previous_position == 5 && probe_frame) probes_done++;
          else if (previous_position == 5) ring_read_values.push_back(value);
        end else if (ring_out !== previous_byte) begin
          report_error($sformatf("ring byte %02x (frame byte %0d) passed as %02x", previous_byte, previous_position, ring_out));
        end
      end

      // Take the byte of this edge
      if (in_reset) begin
        ring_armed = 1'b1;
        previous_valid = 1'b0;
        position = 6;
      end else begin
        previous_valid = ring_armed;
        if (ring_in_frame) begin
          position = 0;
          header = ring_in;
        end else if (position < 6) begin
          position++;
        end
        if (position == 1) begin
          address = ring_in;
          address_cycle = cycle;
          address_ns = $realtime;
        end

        // Tell the bench's own UPDATES samples by their fill bytes
        if (position == 2)
          sample_frame = (header[7:4] == 4'h0) && (header[3:0] == NODE_ID) && (address == REG_UPDATES) && (ring_in == SAMPLE_FILL[7:0]);
        if (position == 2) begin
          probe_frame = (header[7:4] == 4'h0) && (header[3:0] == NODE_ID) && (ring_in == PROBE_FILL[7:0]);

          // Bound the read by the counts of this edge, by which the block has taken the value
          snapshot_age_ns = address_ns - core_assert_ns;
          snapshot_due = core_armed && core_assert_ns >= 0.0
                         && snapshot_age_ns >= SNAPSHOT_CYCLES * period_ns + CROSSING_RING_CYCLES * 2.0 * RING_HALF_NS;
          snapshot_bound = counter_bound(address);
        end
        previous_position = position;
        previous_byte = ring_in;
        previous_frame = ring_in_frame;
        previous_replace = (position >= 2) && (position <= 5) && (header[7:4] == 4'h0) && (header[3:0] == NODE_ID);
      end
    end
  end

  // Tone port driver
  task automatic wait_cycles(input longint count);
    for (longint i = 0; i < count; i++) @(posedge clk);
  endtask

  task automatic stop_beats();
    @(negedge clk);
    tone_valid = 1'b0;
  endtask

  // Change inputs at the falling edge, because tone_ready may depend on the offered beat
  task automatic offer_beat(input logic [98:0] beat, input int limit, output int waited);
    @(negedge clk);
    tone_valid = 1'b1;
    tone_train = beat[98];
    tone_first = beat[97];
    tone_last = beat[96];
    tone_data = beat[95:0];
    waited = 0;
    forever begin
      @(posedge clk);
      if (tone_ready === 1'b1) break;
      waited++;
      if (waited >= limit)
        abort_run($sformatf("beat (train %0d first %0d last %0d) not accepted after %0d cycles",
                            beat[98], beat[97], beat[96], waited));
    end
  endtask

  task automatic core_reset_pulse();
    @(negedge clk);
    tone_valid = 1'b1;
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    tone_valid = 1'b0;
  endtask

  // Pull rst_n low and release it a few ps before a rising edge of clk, after some cycles of traffic
  task automatic core_reset_edge(input int edge_ps, input int delay, input longint hold);
    wait_cycles(longint'(delay));
    @(negedge clk);
    #(low_ns - edge_ps / 1000.0);
    rst_n = 1'b0;
    $display("mdet_tb: rst_n fell at %0.3f ns, %0d ps before a rising edge of clk, in cycle %0d, the last beat taken in cycle %0d, dec_valid %0d dec_ready %0d",
             $realtime, edge_ps, cycle, last_accept_cycle, dec_valid, dec_ready);
    wait_cycles(hold == 0 ? CORE_RESET_CYCLES : hold);
    @(negedge clk);
    #(low_ns - edge_ps / 1000.0);
    rst_n = 1'b1;
    if (hold != 0) probe_counters(cycle + PROBE_AFTER_CYCLES);
  endtask

  // Pull ring_rst_n low and release it a few ps before a rising edge of ring_clk, in the middle of a passing frame
  task automatic ring_reset_edge(input int edge_ps);
    ring_push(frame_item(1'b1, 4'(OTHER_NODE), 8'h21, next_random(), 6));
    while (ring_items_done < ring_items_pushed - 1 || ring_position < 3) @(posedge ring_clk);
    @(negedge ring_clk);
    #(RING_HALF_NS - edge_ps / 1000.0);
    ring_rst_n = 1'b0;
    $display("mdet_tb: ring_rst_n fell at %0.3f ns, %0d ps before a rising edge of ring_clk, in byte 4 of a passing frame", $realtime,
             edge_ps);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    #(RING_HALF_NS - edge_ps / 1000.0);
    ring_rst_n = 1'b1;
    repeat (RING_QUIET_CYCLES) @(posedge ring_clk);
  endtask

  // Read the case files
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = {4'hf, 100'h0};
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = {4'hf, 92'h0};
    for (int i = 0; i < 8; i++) counters[i] = COUNTER_UNSET;
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expect.hex"}, expected);
    $readmemh({folder, "counters.hex"}, counters);
    for (int i = 0; i < EXPECT_DEPTH; i++) sent_levels[i] = '0;
    load_levels(folder, 0);
    if (then_name != "") append_case();

    // Count events
    stimulus_count = -1;
    for (int i = 0; i < STIMULUS_DEPTH && stimulus_count < 0; i++) begin
      case (stimulus[i][103:100])
        EVENT_BEAT: begin
          if (stimulus[i][98]) training_beats++; else data_beats++;
          if (!stimulus[i][98] && stimulus[i][97]) data_symbols++;
        end
        EVENT_CONFIG: config_writes++;
        EVENT_IDLE: begin
          idle_total += longint'(stimulus[i][31:0]);
          if (stimulus[i][32]) checkpoints++;
        end
        EVENT_END: stimulus_count = i;
        EVENT_CORE_RESET: begin
          core_resets++;
          if (stimulus[i][7:0] != 0) edge_resets++;
          reset_hold_total += longint'(stimulus[i][31:16]);
        end
        EVENT_RING_RESET: ring_resets++;
        EVENT_HOLD: begin
          holds++;
          hold_total += longint'(stimulus[i][31:0]);
        end
        default: abort_run($sformatf("%sstimulus.hex entry %0d has no valid event", folder, i + 1));
      endcase
    end
    if (stimulus_count < 0) abort_run({folder, "stimulus.hex has no end event"});

    // Count expected decisions
    expect_count = -1;
    for (int i = 0; i < EXPECT_DEPTH && expect_count < 0; i++) begin
      case (expected[i][95:92])
        ENTRY_MUST: ;
        ENTRY_MAY: may_entries++;
        ENTRY_END: expect_count = i;
        default: abort_run($sformatf("%sexpect.hex entry %0d has no valid kind", folder, i + 1));
      endcase
    end
    if (expect_count < 0) abort_run({folder, "expect.hex has no end entry"});
    for (int i = 0; i < 5; i++)
      if (counters[i] === COUNTER_UNSET) abort_run({folder, "counters.hex has fewer than five values"});

    // Read the counters expected at each checkpoint
    if (checkpoints > CHECKPOINT_DEPTH) abort_run($sformatf("%0d checkpoints, at most %0d", checkpoints, CHECKPOINT_DEPTH));
    if (checkpoints > 0) begin
      for (int i = 0; i < 5 * CHECKPOINT_DEPTH; i++) checkpoint_counters[i] = COUNTER_UNSET;
      $readmemh({folder, "checkpoints.hex"}, checkpoint_counters);
      for (int i = 0; i < 5 * checkpoints; i++)
        if (checkpoint_counters[i] === COUNTER_UNSET) abort_run({folder, "checkpoints.hex has too few values"});
    end
  endtask

  // Read the levels sent on each decided tone, where the case gives them, and number their symbols
  task automatic load_levels(input string folder, input int start);
    int file;
    int symbol;
    file = $fopen({folder, "levels.hex"}, "r");
    if (file == 0) return;
    $fclose(file);
    $readmemh({folder, "levels.hex"}, sent_levels, start);
    levels_given = 1'b1;
    symbol = 0;
    for (int i = start; i < EXPECT_DEPTH && expected[i][95:92] != ENTRY_END; i++) begin
      sent_symbols[i] = symbol;
      if (expected[i][80]) symbol++;
    end
    $display("mdet_tb: %slevels.hex gives the levels sent from decision %0d on", folder, start);
  endtask

  // Play a second case after the first. It may not reset the core, so its counters add to the first case's.
  task automatic append_case();
    string folder;
    int stimulus_end;
    int expect_end;
    logic [31:0] more [8];
    folder = {"tests/cases/", then_name, "/"};
    stimulus_end = -1;
    for (int i = 0; i < STIMULUS_DEPTH && stimulus_end < 0; i++) if (stimulus[i][103:100] == EVENT_END) stimulus_end = i;
    expect_end = -1;
    for (int i = 0; i < EXPECT_DEPTH && expect_end < 0; i++) if (expected[i][95:92] == ENTRY_END) expect_end = i;
    if (stimulus_end < 0 || expect_end < 0) abort_run($sformatf("case %s has no end before %s", test_name, then_name));
    for (int i = 0; i < 8; i++) more[i] = COUNTER_UNSET;
    $readmemh({folder, "stimulus.hex"}, stimulus, stimulus_end);
    $readmemh({folder, "expect.hex"}, expected, expect_end);
    $readmemh({folder, "counters.hex"}, more);
    load_levels(folder, expect_end);
    for (int i = 0; i < 5; i++) begin
      if (more[i] === COUNTER_UNSET || counters[i] === COUNTER_UNSET) abort_run({folder, "counters.hex has fewer than five values"});
      counters[i] = counters[i] + more[i];
    end

    // Refuse what the sum of the counters cannot describe
    for (int i = stimulus_end; i < STIMULUS_DEPTH && stimulus[i][103:100] != EVENT_END; i++)
      if (stimulus[i][103:100] == EVENT_CORE_RESET || (stimulus[i][103:100] == EVENT_IDLE && stimulus[i][32]))
        abort_run($sformatf("%sstimulus.hex entry %0d resets the core or checks counters", folder, i - stimulus_end + 1));
    for (int i = expect_end; i < EXPECT_DEPTH && expected[i][95:92] != ENTRY_END; i++)
      if (expected[i][95:92] != ENTRY_MUST) abort_run($sformatf("%sexpect.hex entry %0d may be lost", folder, i - expect_end + 1));
    $display("mdet_tb: case %s follows from event %0d and decision %0d", then_name, stimulus_end, expect_end);
  endtask

  // Drive the event list
  task automatic run_events();
    logic [103:0] event_word;
    int waited;
    int edge_ps;
    int delay;
    bit previous_data;
    bit previous_training;
    bit previous_first;
    int column;
    longint hold;
    longint reset_hold;
    longint ticket;
    previous_data = 1'b0;
    previous_training = 1'b0;
    previous_first = 1'b0;
    column = 0;
    for (int e = 0; e < stimulus_count; e++) begin
      event_word = stimulus[e];
      if (event_word[103:100] != EVENT_BEAT) gap_events++;
      case (event_word[103:100])
        EVENT_BEAT: begin
          offer_beat(event_word[98:0], BEAT_WAIT_LIMIT, waited);
          if (event_word[98]) begin
            column = event_word[97] ? 0 : (column + 1) % 4;

            // A field's first beat may sit in the hold while tracker updates finish, and column 1 then waits for it
            if (exact && previous_training && column != 0 && !(column == 1 && previous_first) && waited != 0)
              report_error($sformatf("training beat of column %0d waited %0d cycles", column, waited));
          end else begin
            if (workload && previous_data && longint'(waited) + 1 > SLOT_CYCLES)
              report_error($sformatf("data beat waited %0d cycles after the previous data beat", waited + 1));
            if (event_word[96])
              $display("mdet_tb: data symbol ended at cycle %0d (%0d decisions so far)", cycle, handed_total);
          end
          if (event_word[98] && event_word[96])
            $display("mdet_tb: training field ended at cycle %0d", cycle);
          previous_data = !event_word[98];
          previous_training = event_word[98];
          previous_first = event_word[98] && event_word[97];
        end
        EVENT_CONFIG: begin
          stop_beats();
          ring_write(REG_CONFIG, {23'h0, event_word[8:0]});
          ticket = cycle;
          expected_config = {23'h0, event_word[8:0]};
          ring_expect(REG_CONFIG, expected_config, CONFIG_MASK, "CONFIG after write");
          wait_cycles(SETTLE_CYCLES - (cycle - ticket));
          previous_data = 1'b0;
          previous_training = 1'b0;
          $display("mdet_tb: CONFIG %03x written at cycle %0d", event_word[8:0], ticket);
        end
        EVENT_IDLE: begin
          stop_beats();
          wait_cycles(longint'(event_word[31:0]));
          if (event_word[32]) check_checkpoint();
          previous_data = 1'b0;
          previous_training = 1'b0;
        end
        EVENT_CORE_RESET: begin
          edge_ps = int'(event_word[7:0]);
          delay = int'(event_word[15:8]);
          reset_hold = longint'(event_word[31:16]);
          if (edge_ps != 0) begin
            // Go on with the beats, which may be taken until the reset asserts and are then lost
            $display("mdet_tb: core reset in mid-traffic at cycle %0d, rst_n falls %0d cycles later", cycle, delay);
            reset_goes_on = 1'b1;
            fork
              core_reset_edge(edge_ps, delay, reset_hold);
            join_none
          end else if (reset_hold != 0) begin
            $display("mdet_tb: core reset held %0d cycles at cycle %0d", reset_hold, cycle);
            reset_goes_on = 1'b0;
            core_reset_long(reset_hold);
            wait_cycles(SETTLE_CYCLES);
          end else begin
            $display("mdet_tb: core reset at cycle %0d", cycle);
            reset_goes_on = 1'b0;
            core_reset_pulse();
            wait_cycles(SETTLE_CYCLES);
          end
          previous_data = 1'b0;
          previous_training = 1'b0;
        end
        EVENT_RING_RESET: begin
          $display("mdet_tb: ring reset at cycle %0d", cycle);
          stop_beats();
          if (event_word[39:32] == 0) ring_quiesce();
          ticket = cycle;
          expected_config = CONFIG_RESET;
          if (event_word[39:32] != 0) begin
            // Keep the foreign frames going through the reset
            ring_reset_edge(int'(event_word[39:32]));
            ring_expect(REG_CONFIG, expected_config, CONFIG_MASK, "CONFIG after ring reset");
            foreign_enable = 1'b1;
            wait_cycles(SETTLE_CYCLES - (cycle - ticket));
          end else if (event_word[31:0] != 0) begin
            // Go on with the beats while the ring is still in reset
            ring_push(reset_item(RING_RESET_CYCLES));
            while (ring_rst_n !== 1'b0) @(posedge clk);
            $display("mdet_tb: ring_rst_n low at cycle %0d, next beat in %0d cycles", cycle, event_word[31:0]);
            foreign_enable = 1'b1;
            wait_cycles(longint'(event_word[31:0]));
          end else begin
            // Cut a write to this node with the reset
            ring_push(frame_item(1'b1, NODE_ID, REG_CONFIG, 32'h0000_0000, 3));
            ring_push(reset_item(RING_RESET_CYCLES));
            ring_wait(ring_items_pushed);
            repeat (RING_QUIET_CYCLES + 1) @(posedge ring_clk);
            ring_expect(REG_CONFIG, expected_config, CONFIG_MASK, "CONFIG after ring reset");
            foreign_enable = 1'b1;
            wait_cycles(SETTLE_CYCLES - (cycle - ticket));
          end
          previous_data = 1'b0;
          previous_training = 1'b0;
        end
        EVENT_HOLD: begin
          hold = longint'(event_word[31:0]);
          if (cycle + hold > hold_until) hold_until = cycle + hold;
        end
        default: ;
      endcase
    end
    stop_beats();
  endtask

  // Wait for the pipeline, the tracker and the counter crossing
  task automatic drain();
    while (cycle < hold_until || cycle - last_handover < QUIET_CYCLES) @(posedge clk);
    wait_cycles(SETTLE_CYCLES);
  endtask

  // Read the status counters since the last core reset and compare them
  task automatic check_counters(input logic [31:0] expected_values [8], input string when);
    logic [31:0] values [8];
    logic [31:0] wanted [8];
    bit settled;
    string names [8];
    names = '{"CONFIG", "TONES", "SYMBOLS", "FIELDS", "UPDATES", "ERRORS", "STALLS", "ID"};
    wanted = expected_values;

    // Take off the beats that the model counts as errors after the last reset but the block took before it asserted
    if (last_reset_goes_on && last_window_beats > 0) begin
      wanted[5] = wanted[5] - 32'(last_window_beats);
      $display("mdet_tb: ERRORS expected %0d, as %0d beats were taken before the last reset asserted", wanted[5], last_window_beats);
    end

    // Read the counters until they settle
    settled = 1'b0;
    for (int attempt = 0; attempt <= COUNTER_RETRIES && !settled; attempt++) begin
      if (attempt > 0) begin
        $display("mdet_tb: counters not settled, waiting %0d more cycles", QUIET_CYCLES);
        wait_cycles(QUIET_CYCLES);
      end
      settled = 1'b1;
      for (int r = 1; r <= 5; r++) begin
        ring_read(8'(r), values[r]);
        if (values[r] !== wanted[r]) settled = 1'b0;
      end
    end
    for (int r = 1; r <= 5; r++)
      if (values[r] !== wanted[r])
        report_error($sformatf("%s reads %0d %s, expected %0d", names[r], values[r], when, wanted[r]));
    if (values[1] !== 32'(handed_since_reset))
      report_error($sformatf("TONES reads %0d, but %0d decisions were handed over", values[1], handed_since_reset));
    if (values[4] !== 32'(tracked_since_reset))
      report_error($sformatf("UPDATES reads %0d, but the bench counted %0d tracked tones", values[4], tracked_since_reset));
    $display("mdet_tb: counters %s: TONES %0d SYMBOLS %0d FIELDS %0d UPDATES %0d ERRORS %0d", when,
             values[1], values[2], values[3], values[4], values[5]);
  endtask

  // Check the counters at a checkpoint, once the pipeline and the tracker have drained
  task automatic check_checkpoint();
    logic [31:0] wanted [8];
    if (checkpoints_done >= checkpoints) abort_run("more checkpoints in the stimulus than in checkpoints.hex");
    drain();
    for (int r = 1; r <= 5; r++) wanted[r] = checkpoint_counters[5 * checkpoints_done + r - 1];
    check_counters(wanted, $sformatf("at checkpoint %0d", checkpoints_done + 1));
    checkpoints_done++;
  endtask

  // Read the status registers at the end of a case
  task automatic check_registers();
    logic [31:0] data;
    logic [31:0] wanted [8];

    // Compare the counters with the model's
    for (int r = 1; r <= 5; r++) wanted[r] = counters[r - 1];
    check_counters(wanted, "at the end");

    // Check configuration, stalls and identity
    ring_expect(REG_CONFIG, expected_config, CONFIG_MASK, "CONFIG");
    ring_expect(REG_STALLS, 32'(stalls_since_reset), 32'hffff_ffff, "STALLS");
    ring_read(REG_STALLS, data);
    $display("mdet_tb: STALLS %0d", data);
    if (workload && data != 0) report_error("STALLS is not zero after the workload");
    if (test_name == "backpressure" && data == 0) report_error("STALLS is zero after the backpressure case");
    // The long hold takes STALLS through 0x8000 and 0x10000, so the carry into the upper half is seen once
    if (test_name == "backpressure" && data <= 32'h0001_0000)
      report_error($sformatf("STALLS is %0d after the backpressure case, so it never carried into its upper half", data));
    ring_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");

    // Cut a write to CONFIG with a read
    ring_push(frame_item(1'b1, NODE_ID, REG_CONFIG, expected_config ^ 32'h0000_0007, 5));
    ring_push(frame_item(1'b0, NODE_ID, REG_CONFIG, 32'hc3c3_c3c3, 6));
    ring_read_result(data);
    if ((data & CONFIG_MASK) !== (expected_config & CONFIG_MASK))
      report_error($sformatf("CONFIG reads %08x after a cut write, expected %08x", data, expected_config));

    // Write read-only and unused addresses
    ring_write(REG_TONES, 32'hffff_ffff);
    ring_write(REG_ID, 32'h0000_0000);
    ring_write(8'd8, 32'h5555_5555);
    ring_write(8'd255, 32'haaaa_aaaa);
    ring_expect(REG_TONES, counters[0], 32'hffff_ffff, "TONES after a write");
    ring_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
    ring_expect(8'd8, 32'h0, 32'hffff_ffff, "address 8");
    ring_expect(8'd255, 32'h0, 32'hffff_ffff, "address 255");
    ring_expect(REG_CONFIG, expected_config, CONFIG_MASK, "CONFIG after other writes");
  endtask

  // Take a field that starts in the first cycle after a core reset
  task automatic check_first_beat_after_core_reset(input bit direct);
    logic [95:0] column_data;
    logic [80:0] decision;
    int waited;
    $display("mdet_tb: field offered in the first cycle after a core reset, test_mode %0d", direct);
    case_active = 1'b0;
    @(negedge clk);
    test_mode = direct;
    wait_cycles(4);

    // Offer column 0 through the reset
    column_data = '0;
    column_data[11:0] = 12'h400;
    @(negedge clk);
    tone_valid = 1'b1;
    tone_train = 1'b1;
    tone_first = 1'b1;
    tone_last = 1'b0;
    tone_data = column_data;
    rst_n = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk);
      if (tone_ready === 1'b1) break;
      waited++;
      if (waited >= FIRST_BEAT_WAIT_LIMIT) abort_run("beat offered in the first cycle after a core reset not accepted");
    end
    $display("mdet_tb: first beat taken in cycle %0d after rst_n rose", waited + 1);

    // Take the beat at once when the synchronizer is bypassed, otherwise in the cycle after the releasing edge
    if (direct && waited != 0) report_error($sformatf("first beat after a core reset in test_mode waited %0d cycles", waited));
    if (!direct && waited != 2)
      report_error($sformatf("first beat after a core reset taken in cycle %0d after rst_n rose, expected 3", waited + 1));

    // Send columns 1 to 3 and one data tone
    for (int c = 1; c < 4; c++) begin
      column_data = '0;
      column_data[24 * c +: 12] = 12'h400;
      offer_beat({1'b1, 1'b0, c == 3, column_data}, BEAT_WAIT_LIMIT, waited);
    end
    stop_beats();
    gap_events++;
    wait_cycles(SETTLE_CYCLES);
    offer_beat({1'b0, 1'b1, 1'b1, 96'h0}, BEAT_WAIT_LIMIT, waited);
    stop_beats();

    // Check the decision and the counters
    waited = 0;
    while (phase_decisions.size() == 0 && waited < DECISION_WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (phase_decisions.size() != 1) begin
      report_error($sformatf("%0d decisions for the tone after the reset, expected 1", phase_decisions.size()));
    end else begin
      decision = phase_decisions.pop_front();
      if (!decision[80] || decision[55:48] == 0 || decision[63:56] == 0 || decision[71:64] == 0 || decision[79:72] == 0)
        report_error($sformatf("tone after the reset field gave %s", decision_text(decision)));
    end
    drain();
    ring_expect(REG_TONES, 32'd1, 32'hffff_ffff, "TONES after the reset field");
    ring_expect(8'd2, 32'd1, 32'hffff_ffff, "SYMBOLS after the reset field");
    ring_expect(8'd3, 32'd1, 32'hffff_ffff, "FIELDS after the reset field");
    ring_expect(8'd4, {31'h0, expected_config[8]}, 32'hffff_ffff, "UPDATES after the reset field");
    ring_expect(REG_ERRORS, 32'd0, 32'hffff_ffff, "ERRORS after the reset field");
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  // Read in the first ring cycle after a ring reset
  task automatic check_first_frame_after_ring_reset(input bit direct);
    logic [31:0] data;
    $display("mdet_tb: read frame in the first ring cycle after a ring reset, test_mode %0d", direct);
    ring_quiesce();
    @(negedge ring_clk);
    test_mode = direct;
    repeat (2) @(posedge ring_clk);
    ring_push(reset_item(RING_RESET_CYCLES, direct ? 0 : RING_RELEASE_CYCLES));
    ring_push(frame_item(1'b0, NODE_ID, REG_ID, 32'hc3c3_c3c3, 6));
    ring_read_result(data);
    if (data !== ID_VALUE)
      report_error($sformatf("ID read in the first ring cycle after reset gave %08x", data));
    expected_config = CONFIG_RESET;
    ring_expect(REG_CONFIG, expected_config, CONFIG_MASK, "CONFIG after the last ring reset");
    @(negedge ring_clk);
    test_mode = 1'b0;
  endtask

  // Check that the runs built for it measured what they must
  task automatic check_pacing();
    int shortest;
    int longest;
    int symbols_wanted;
    $display("mdet_tb: %0d training fields and %0d full data symbols checked at one tone per 12-cycle slot", fields_checked,
             symbols_checked);
    symbols_wanted = 0;
    if (workload) symbols_wanted = 4;
    if (test_name == "tracked_config") symbols_wanted = 15;
    if (test_name == "long_symbol") symbols_wanted = 4;
    if (symbols_checked < symbols_wanted)
      report_error($sformatf("%0d full data symbols checked for their slots, expected at least %0d", symbols_checked, symbols_wanted));
    if (checkpoints_done != checkpoints) report_error($sformatf("%0d of %0d checkpoints checked", checkpoints_done, checkpoints));
    if (edge_resets > 0) begin
      $display("mdet_tb: %0d core resets a few ps before an edge, %0d beats taken between rst_n falling and the reset asserting",
               edge_resets, edge_window_beats_total);
      if (edge_window_beats_total == 0)
        report_error("no beat was taken between rst_n falling before an edge and the reset asserting");
    end

    // The field is stored at the pace it is taken, so its length may not lengthen the wait of the first data tone by
    // more than the phase of a slot
    if (test_name != "long_symbol") return;
    if (fields_checked < 2 || field_waits.size() < 2) begin
      report_error($sformatf("%0d fields checked and %0d first data tones timed, expected 2", fields_checked, field_waits.size()));
      return;
    end
    shortest = 0;
    longest = 0;
    foreach (field_sizes[i]) begin
      if (field_sizes[i] < field_sizes[shortest]) shortest = i;
      if (field_sizes[i] > field_sizes[longest]) longest = i;
    end
    $display("FIGURE training_field_cycles %0d", full_field_span);
    $display("FIGURE first_data_wait_cycles %0d", field_waits[longest]);
    $display("mdet_tb: first data tone %0d cycles after a %0d-tone field, %0d cycles after a %0d-tone field", field_waits[longest],
             field_sizes[longest], field_waits[shortest], field_sizes[shortest]);
    if (field_sizes[longest] != TONES) report_error($sformatf("longest field timed has %0d tones", field_sizes[longest]));
    $display("mdet_tb: bound for the first data tone after the %0d-tone field: %0d cycles", field_sizes[longest],
             field_waits[shortest] + SLOT_CYCLES - 1);
    if (field_waits[longest] > field_waits[shortest] + SLOT_CYCLES - 1)
      report_error($sformatf("first data tone waited %0d cycles after a %0d-tone field but %0d after a %0d-tone field",
                             field_waits[longest], field_sizes[longest], field_waits[shortest], field_sizes[shortest]));
  endtask

  // Run one case
  initial begin : main
    real watchdog_ns;
    real interval;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("then=%s", then_name)) then_name = "";
    if ($value$plusargs("queue_limit=%d", queue_limit))
      $display("mdet_tb: tracker queue limit set to %0d tones", queue_limit);
    workload = (test_name == "workload");
    load_case();
    exact = (core_resets == 0) && (may_entries == 0) && (counters[4] == 0) && (data_beats == expect_count);
    latency_checked = exact && (holds == 0);
    candidates.push_back(0);
    $display("mdet_tb: case %s: %0d training beats, %0d data beats, %0d decisions expected (%0d may be lost)",
             test_name, training_beats, data_beats, expect_count, may_entries);
    $display("mdet_tb: %0d CONFIG writes, %0d core resets, %0d ring resets, %0d holds; admission checks %0d, latency checks %0d",
             config_writes, core_resets, ring_resets, holds, exact, latency_checked);

    // Start the watchdog
    // A short symbol can wait for the tracker update of the symbol before, about 350 cycles.
    watchdog_ns = period_ns * (40000.0 + 16.0 * (training_beats + data_beats) + 512.0 * data_symbols
                               + real'(idle_total) + real'(hold_total)
                               + 2.0 * real'(reset_hold_total)
                               + 4000.0 * (config_writes + core_resets + ring_resets) + 20000.0);
    fork
      begin
        #(watchdog_ns);
        abort_run($sformatf("watchdog expired after %0d cycles", cycle));
      end
    join_none

    // Reset both domains
    #(period_ns / 4.0);
    rst_n = 1'b0;
    ring_push(reset_item(RING_RESET_CYCLES));
    wait_cycles(CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    ring_wait(ring_items_pushed);
    wait_cycles(SETTLE_CYCLES);
    foreign_enable = 1'b1;

    // Run the case
    run_events();
    $display("mdet_tb: stimulus done at cycle %0d, draining", cycle);
    drain();
    $display("mdet_tb: %0d decisions received by cycle %0d", handed_total, cycle);
    check_decisions_complete();
    check_registers();
    foreign_enable = 1'b0;
    case_active = 1'b0;

    // Check the access after each reset
    if (test_name == "core_reset") begin
      check_first_beat_after_core_reset(1'b0);
      check_first_beat_after_core_reset(1'b1);
    end
    if (test_name == "ring_reset") begin
      check_first_frame_after_ring_reset(1'b0);
      check_first_frame_after_ring_reset(1'b1);
    end

    // Report figures
    $display("mdet_tb: %0d foreign frames, %0d ring bytes checked", foreign_frames, ring_bytes_checked);
    $display("mdet_tb: tracker queue at most %0d tones by the bound, limit %0d, from %0d UPDATES samples (%0d after a core reset settled)",
             queue_bound_max, queue_limit, samples_taken, samples_used);
    if (exact) $display("mdet_tb: latency at most %0d cycles over %0d tones", latency_max, latency_count);
    if (workload) begin
      interval = (interval_count > 0) ? real'(interval_sum) / real'(interval_count) : 0.0;
      $display("FIGURE tone_interval_cycles %0.2f", interval);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (interval_count == 0 || interval > INTERVAL_LIMIT)
        report_error($sformatf("mean decision interval %0.2f cycles", interval));
      if (latency_count == 0) report_error("no latency measured in the workload");
    end
    if (core_reset_count > 1)
      $display("mdet_tb: %0d core resets, %0d beats taken between rst_n falling and the reset asserting", core_reset_count - 1,
               window_beats_total);
    $display("mdet_tb: %0d output changes away from a clock edge", edge_errors);
    $display("mdet_tb: %0d counter reads checked against the counts since a core reset, %0d reads around held resets",
             snapshot_reads, probes_done);
    if (reset_hold_total > 0 && snapshot_reads == 0) report_error("no counter read came late enough after a core reset to be checked");
    if (levels_given)
      $display("mdet_tb: %0d of %0d tones decided as sent, %0d decisions left unchecked while lost groups left their place open",
               level_tones - level_misses, level_tones, level_unaligned);
    if (level_misses > 0)
      $display("mdet_tb: tones decided other than sent from symbol %0d to symbol %0d of their case", level_first_symbol,
               level_last_symbol);
    check_pacing();
    $display("FIGURE cycles %0d", cycle);
    $display("mdet_tb: %0d protocol, %0d decision, %0d latency and %0d sent-level errors", kind_errors[KIND_OTHER],
             kind_errors[KIND_DECISION], kind_errors[KIND_LATENCY], kind_errors[KIND_LEVEL]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
