// Tracker unit bench

`timescale 1ns / 1ps

module tracker_tb;

  localparam MAX_TONES = 4096;
  localparam CYCLE_LIMIT = 400000;

  // Bench modes of the QR unit and the store
  localparam SLOTTED = 0;
  localparam STALLED = 1;
  localparam RANDOM = 2;

  reg clk = 1'b0;
  reg reset = 1'b1;

  always #0.5 clk = !clk;

  reg          track_valid = 1'b0;
  reg  [9:0]   track_index = 10'd0;
  reg  [95:0]  track_y = 96'd0;
  reg  [7:0]   track_cfg = 8'd0;
  reg  [7:0]   track_symbol = 8'd0;
  wire         track_full;
  wire         track_busy;
  wire         track_oldest_valid;
  wire [9:0]   track_oldest_index;
  wire [7:0]   track_oldest_symbol;
  wire [1:0]   track_symbols_in_flight;
  reg          decision_valid = 1'b0;
  reg  [9:0]   decision_index = 10'd0;
  reg  [47:0]  decision_data = 48'd0;
  wire         track_read_valid;
  reg          track_read_ready = 1'b0;
  wire [9:0]   track_read_index;
  reg          track_read_word_valid = 1'b0;
  reg  [383:0] track_read_word = 384'd0;
  wire         rebuild_valid;
  wire         rebuild_ready;
  wire [383:0] rebuild_word;
  reg          rebuilt_valid = 1'b0;
  reg  [447:0] rebuilt_h = 448'd0;
  wire         update_valid;
  wire         update_ready;
  wire [9:0]   update_index;
  wire [447:0] update_h;
  wire [4:0]   update_order;
  wire [175:0] update_records;
  wire         update_keep;
  wire         update_follow;
  reg          update_written = 1'b0;

  mdet_tracker dut (
    .clk                     (clk),
    .reset                   (reset),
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
    .decision_valid          (decision_valid),
    .decision_index          (decision_index),
    .decision_data           (decision_data),
    .track_read_valid        (track_read_valid),
    .track_read_ready        (track_read_ready),
    .track_read_index        (track_read_index),
    .track_read_word_valid   (track_read_word_valid),
    .track_read_word         (track_read_word),
    .rebuild_valid           (rebuild_valid),
    .rebuild_ready           (rebuild_ready),
    .rebuild_word            (rebuild_word),
    .rebuilt_valid           (rebuilt_valid),
    .rebuilt_h               (rebuilt_h),
    .update_valid            (update_valid),
    .update_ready            (update_ready),
    .update_index            (update_index),
    .update_h                (update_h),
    .update_order            (update_order),
    .update_records          (update_records),
    .update_keep             (update_keep),
    .update_follow           (update_follow),
    .update_written          (update_written)
  );

  // Vectors: index, cfg, symbol, y, decisions, stored word, H, H'; H and H' in 14-bit parts
  reg [1451:0] tones [0:MAX_TONES-1];
  reg [31:0]   counts [0:2];
  integer      total;
  integer      rate_tones;
  integer      fill_tones;

  function automatic [9:0] tone_index(input integer k);
    tone_index = tones[k][1449:1440];
  endfunction

  function automatic [7:0] tone_cfg(input integer k);
    tone_cfg = tones[k][1439:1432];
  endfunction

  function automatic [7:0] tone_symbol(input integer k);
    tone_symbol = tones[k][1431:1424];
  endfunction

  function automatic [95:0] tone_y(input integer k);
    tone_y = tones[k][1423:1328];
  endfunction

  function automatic [47:0] tone_decisions(input integer k);
    tone_decisions = tones[k][1327:1280];
  endfunction

  function automatic [383:0] tone_word(input integer k);
    tone_word = tones[k][1279:896];
  endfunction

  function automatic [447:0] tone_h(input integer k);
    tone_h = tones[k][895:448];
  endfunction

  function automatic [447:0] tone_new_h(input integer k);
    tone_new_h = tones[k][447:0];
  endfunction

  // Update without a correction, which the QR unit retires without a write
  function automatic tone_keep(input integer k);
    tone_keep = tones[k][1450];
  endfunction

  function automatic tone_follow(input integer k);
    tone_follow = tones[k][1451];
  endfunction

  // Column order code of the stored word, which the update carries to the QR unit
  function automatic [4:0] tone_order(input integer k);
    tone_order = tones[k][1268:1264];
  endfunction

  // Angle records of the stored word, which the update carries beside the order
  function automatic [175:0] tone_records(input integer k);
    tone_records = tones[k][1263:1088];
  endfunction

  // Bench state
  integer cycle = 0;
  integer errors = 0;
  integer mode = SLOTTED;
  integer admitted = 0;
  integer decided = 0;
  integer reads = 0;
  integer words = 0;
  integer rebuilds = 0;
  integer landed = 0;
  integer updates = 0;
  integer written = 0;
  integer admit_cycle [0:MAX_TONES-1];
  integer decide_cycle [0:MAX_TONES-1];
  integer word_due [0:MAX_TONES-1];
  integer rebuilt_due [0:MAX_TONES-1];
  integer written_due [0:MAX_TONES-1];
  integer update_cycle [0:MAX_TONES-1];
  integer last_decision = 0;
  integer last_rebuilt = 0;
  integer last_written = 0;
  integer most_in_flight = 0;
  integer full_seen = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("tracker_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  // QR unit: one job per 12-cycle slot when slotted, update before rebuild
  wire slot_boundary = (cycle % 12) == 11;
  reg  rebuild_open = 1'b0;
  reg  update_open = 1'b0;

  assign rebuild_ready = rebuild_open && !(mode == SLOTTED && update_valid);
  assign update_ready = update_open;

  always @(negedge clk) begin
    case (mode)
      SLOTTED: begin
        rebuild_open = slot_boundary;
        update_open = slot_boundary;
      end
      STALLED: begin
        rebuild_open = 1'b0;
        update_open = 1'b0;
      end
      default: begin
        rebuild_open = ($urandom % 4) == 0;
        update_open = ($urandom % 3) == 0;
      end
    endcase
    track_read_ready = (mode != RANDOM) || ($urandom % 3) != 0;
  end

  // Handshakes at the clock edge
  always @(posedge clk) begin
    if (!reset) begin
      if (track_valid) begin
        admit_cycle[admitted] = cycle;
        admitted = admitted + 1;
      end
      if (track_read_valid && track_read_ready) begin
        if (track_read_index !== tone_index(reads)) begin
          fail($sformatf("store read %0d of index %0d, expected %0d", reads, track_read_index, tone_index(reads)));
        end
        word_due[reads] = cycle + 2;
        reads = reads + 1;
      end
      if (rebuild_valid && rebuild_ready) begin
        if (rebuild_word !== tone_word(rebuilds)) begin
          fail($sformatf("rebuild %0d with a wrong word", rebuilds));
        end
        rebuilt_due[rebuilds] = (mode == RANDOM) ? cycle + 20 + ($urandom % 70) : cycle + 67;
        if (rebuilt_due[rebuilds] <= last_rebuilt) begin
          rebuilt_due[rebuilds] = last_rebuilt + 1;
        end
        last_rebuilt = rebuilt_due[rebuilds];
        rebuilds = rebuilds + 1;
      end
      if (update_valid && update_ready) begin
        if (update_index !== tone_index(updates)) begin
          fail($sformatf("update %0d of index %0d, expected %0d", updates, update_index, tone_index(updates)));
        end
        if (update_h !== tone_new_h(updates)) begin
          fail($sformatf("update %0d (index %0d): H' %h, expected %h", updates, update_index, update_h, tone_new_h(updates)));
        end
        if (update_order !== tone_order(updates)) begin
          fail($sformatf("update %0d (index %0d): order %0d, expected %0d", updates, update_index, update_order, tone_order(updates)));
        end
        if (update_records !== tone_records(updates)) begin
          fail($sformatf("update %0d (index %0d): records %h, expected %h", updates, update_index, update_records, tone_records(updates)));
        end
        if (update_keep !== tone_keep(updates)) begin
          fail($sformatf("update %0d (index %0d): keep %0d, expected %0d", updates, update_index, update_keep, tone_keep(updates)));
        end
        if (update_follow !== tone_follow(updates)) begin
          fail($sformatf("update %0d (index %0d): follow %0d, expected %0d", updates, update_index, update_follow, tone_follow(updates)));
        end
        update_cycle[updates] = cycle;
        written_due[updates] = (mode == RANDOM) ? cycle + 10 + ($urandom % 90) : cycle + 80;
        if (written_due[updates] <= last_written) begin
          written_due[updates] = last_written + 1;
        end
        last_written = written_due[updates];
        updates = updates + 1;
      end
      if (update_written) begin
        written = written + 1;
      end
      if (rebuilt_valid) begin
        landed = landed + 1;
      end
      if (track_read_word_valid) begin
        words = words + 1;
      end
    end
  end

  // Responses of the store and the QR unit
  always @(negedge clk) begin
    track_read_word_valid = words < reads && word_due[words] == cycle;
    track_read_word = track_read_word_valid ? tone_word(words) : {12{32'hdead_beef}};
    rebuilt_valid = landed < rebuilds && rebuilt_due[landed] == cycle;
    rebuilt_h = rebuilt_valid ? tone_h(landed) : {14{32'hdead_beef}};
    update_written = written < updates && written_due[written] == cycle;
  end

  // Decisions in admission order, after the search latency
  integer decision_delay = 70;

  always @(negedge clk) begin
    decision_valid = 1'b0;
    if (!reset && decided < admitted && cycle >= admit_cycle[decided] + decision_delay && cycle > last_decision) begin
      if (mode != RANDOM || ($urandom % 3) != 0) begin
        decision_valid = 1'b1;
        decision_index = tone_index(decided);
        decision_data = tone_decisions(decided);
        decide_cycle[decided] = cycle;
        last_decision = cycle;
        decided = decided + 1;
        if (mode == RANDOM) begin
          decision_delay = 20 + ($urandom % 100);
        end
      end
    end
  end

  // In-flight exports: registered, so they show the admissions of the cycle before and
  // the write-backs of two cycles before
  integer runs;
  integer k;
  integer shown_admitted = 0;
  integer shown_written = 0;
  integer written_before = 0;

  always @(negedge clk) begin
    if (!reset) begin
      runs = 0;
      for (k = shown_written; k < shown_admitted && runs <= 3; k = k + 1) begin
        if (k == shown_written || tone_symbol(k) != tone_symbol(k - 1)) begin
          runs = runs + 1;
        end
      end
      if (runs > 3) begin
        runs = 3;
      end
      if (shown_admitted - shown_written > most_in_flight) begin
        most_in_flight = shown_admitted - shown_written;
      end
      if (track_full) begin
        full_seen = full_seen + 1;
      end
      if (track_busy !== (shown_admitted > shown_written) || track_oldest_valid !== (shown_admitted > shown_written)) begin
        fail($sformatf("busy %0d with %0d in flight", track_busy, shown_admitted - shown_written));
      end
      if (track_full !== (shown_admitted - shown_written == 256)) begin
        fail($sformatf("full %0d with %0d in flight", track_full, shown_admitted - shown_written));
      end
      if (shown_admitted > shown_written) begin
        if (track_oldest_index !== tone_index(shown_written) || track_oldest_symbol !== tone_symbol(shown_written)) begin
          fail($sformatf("oldest %0d of symbol %0d, expected %0d of symbol %0d", track_oldest_index,
                         track_oldest_symbol, tone_index(shown_written), tone_symbol(shown_written)));
        end
      end
      if (track_symbols_in_flight !== runs[1:0]) begin
        fail($sformatf("symbols in flight %0d, expected %0d", track_symbols_in_flight, runs));
      end
    end
    shown_admitted = admitted;
    shown_written = written_before;
    written_before = written;
  end

  // Admit a tone, keeping the input stage's rules: one tone per slot, eight awaiting
  // decisions, at most one earlier symbol in flight, nothing while full
  task automatic admit(input integer n, input integer gap);
    integer earlier;
    integer j;
    begin
      forever begin
        @(negedge clk);
        earlier = 0;
        for (j = written; j < admitted; j = j + 1) begin
          if (tone_symbol(j) != tone_symbol(n) && (j == written || tone_symbol(j) != tone_symbol(j - 1))) begin
            earlier = earlier + 1;
          end
        end
        if (!track_full && admitted - decided < 8 && earlier < 2 &&
            (admitted == 0 || cycle >= admit_cycle[admitted - 1] + gap)) begin
          break;
        end
      end
      track_valid = 1'b1;
      track_index = tone_index(n);
      track_y = tone_y(n);
      track_cfg = tone_cfg(n);
      track_symbol = tone_symbol(n);
      @(negedge clk);
      track_valid = 1'b0;
    end
  endtask

  task automatic drain();
    while (written < admitted && cycle < CYCLE_LIMIT) begin
      @(negedge clk);
    end
  endtask

  // Run the three parts
  integer n;
  integer release_cycle;
  integer interval;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/tracker/vectors";
    end
    $readmemh({path, "/count.hex"}, counts);
    $readmemh({path, "/tones.hex"}, tones);
    total = counts[0];
    rate_tones = counts[1];
    fill_tones = counts[2];
    $display("tracker_tb: %0d tones from %s", total, path);

    repeat (4) @(negedge clk);
    reset = 1'b0;

    // rate: one tone every 48 cycles, a quarter of the tones at full rate, against a slotted QR unit
    $display("tracker_tb: rate part, %0d tones every 48 cycles", rate_tones);
    mode = SLOTTED;
    for (n = 0; n < rate_tones; n = n + 1) begin
      admit(n, 48);
    end
    drain();
    interval = (update_cycle[rate_tones - 1] - update_cycle[16]) / (rate_tones - 17);
    $display("tracker_tb: rate part done, update interval %0d cycles, at most %0d in flight, latency %0d cycles",
             interval, most_in_flight, update_cycle[rate_tones - 1] - decide_cycle[rate_tones - 1]);
    if (interval > 48) begin
      fail($sformatf("tracker fell behind: %0d cycles per tone", interval));
    end

    // fill: admit one tone per slot with the QR unit stalled until the queue is full
    $display("tracker_tb: fill part, %0d tones", fill_tones);
    mode = STALLED;
    for (n = rate_tones; n < rate_tones + fill_tones; n = n + 1) begin
      admit(n, 12);
    end
    repeat (200) @(negedge clk);
    if (!track_full) begin
      fail("queue not full after 256 admissions");
    end
    release_cycle = cycle;
    mode = SLOTTED;
    drain();
    $display("tracker_tb: fill part done, full for %0d cycles, drained in %0d cycles, %0d cycles per tone",
             full_seen, cycle - release_cycle, (update_cycle[rate_tones + fill_tones - 1] - release_cycle) / fill_tones);

    // random: short symbols, random gaps and random responders
    $display("tracker_tb: random part, %0d tones", total - rate_tones - fill_tones);
    mode = RANDOM;
    for (n = rate_tones + fill_tones; n < total; n = n + 1) begin
      admit(n, ($urandom % 4 == 0) ? 12 + ($urandom % 200) : 12);
      if (n % 200 == 0) begin
        $display("tracker_tb: admitted %0d, updated %0d, written %0d", admitted, updates, written);
      end
    end
    drain();

    if (updates != total || written != total) begin
      fail($sformatf("%0d of %0d tones updated, %0d written", updates, total, written));
    end
    $display("tracker_tb: %0d updates checked, %0d errors, %0d cycles", updates, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle == CYCLE_LIMIT) begin
      $display("tracker_tb: cycle limit, admitted %0d, updated %0d, written %0d", admitted, updates, written);
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
