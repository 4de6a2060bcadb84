// QR unit bench

`timescale 1ns / 1ps

module qr_tb;

  localparam MAX_VECTORS = 1024;
  localparam SLOT = 12;
  localparam TRACKER_GAP = 36;
  localparam TIMEOUT = 200000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;

  logic         train_valid = 1'b0;
  logic         train_ready;
  logic [9:0]   train_index = '0;
  logic [383:0] train_h = '0;
  logic         train_pending;

  logic         update_valid = 1'b0;
  logic         update_ready;
  logic [9:0]   update_index = '0;
  logic [447:0] update_h = '0;
  logic [4:0]   update_order = '0;
  logic [175:0] update_records = '0;
  logic         update_keep = 1'b0;
  logic         update_follow = 1'b0;

  logic         rebuild_valid = 1'b0;
  logic         rebuild_ready;
  logic [383:0] rebuild_word = '0;
  logic         rebuilt_valid;
  logic [447:0] rebuilt_h;

  logic         write_valid;
  logic         write_ready = 1'b1;
  logic [9:0]   write_index;
  logic [383:0] write_word;
  logic         write_tracker;
  logic         update_written;

  // Training: index, 12-bit channel, word; update: stored records, keep, index, stored order,
  // 14-bit channel, word; rebuild: word, 14-bit channel
  logic [779:0] train_vectors [0:MAX_VECTORS-1];
  logic [1026:0] update_vectors [0:MAX_VECTORS-1];
  logic [831:0] rebuild_vectors [0:MAX_VECTORS-1];
  logic [15:0]  counts [0:2];

  int train_count;
  int update_count;
  int rebuild_count;
  int cycle = 0;
  int errors = 0;
  int trained = 0;
  int updated = 0;
  int rebuilt = 0;
  int train_stall = 0;
  int train_stall_run = 0;
  int train_stall_longest = 0;
  int latency_least = 1 << 30;
  int latency_most = 0;
  int busy_cycles = 0;
  int lane_issues = 0;
  bit training_done = 1'b0;
  int accept_cycle [0:MAX_VECTORS-1];
  int rebuild_cycle [0:MAX_VECTORS-1];
  int update_cycle [0:MAX_VECTORS-1];
  int rebuild_latency_most = 0;
  int update_latency_most = 0;
  int spread = 24;
  string folder;

  mdet_qr dut (
    .clk            (clk),
    .reset          (reset),
    .train_valid    (train_valid),
    .train_ready    (train_ready),
    .train_index    (train_index),
    .train_h        (train_h),
    .train_pending  (train_pending),
    .update_valid   (update_valid),
    .update_ready   (update_ready),
    .update_index   (update_index),
    .update_h       (update_h),
    .update_order   (update_order),
    .update_records (update_records),
    .update_keep    (update_keep),
    .update_follow  (update_follow),
    .rebuild_valid  (rebuild_valid),
    .rebuild_ready  (rebuild_ready),
    .rebuild_word   (rebuild_word),
    .rebuilt_valid  (rebuilt_valid),
    .rebuilt_h      (rebuilt_h),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_index    (write_index),
    .write_word     (write_word),
    .write_tracker  (write_tracker),
    .update_written (update_written)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Load the vectors
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/qr/vectors";
    end
    if ($test$plusargs("steady")) begin
      spread = 1;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/train.hex"}, train_vectors);
    $readmemh({folder, "/update.hex"}, update_vectors);
    $readmemh({folder, "/rebuild.hex"}, rebuild_vectors);
    train_count = int'(counts[0]);
    update_count = int'(counts[1]);
    rebuild_count = int'(counts[2]);
    $display("qr_tb: %0d training, %0d update and %0d rebuild vectors from %s",
             train_count, update_count, rebuild_count, folder);
  end

  // Inputs change at falling edges; ready is read once settled, before the rising edge that takes the beat
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Drive training channels at one per slot, with a pause every 64 tones while updates wait
  initial begin
    int next_offer;
    repeat (8) @(negedge clk);
    reset = 1'b0;
    wait_cycles(4);
    next_offer = cycle;
    for (int n = 0; n < train_count; n++) begin
      while (cycle < next_offer) @(negedge clk);
      train_valid = 1'b1;
      train_index = train_vectors[n][777:768];
      train_h = train_vectors[n][767:384];
      #0.2;
      while (!train_ready) begin
        @(negedge clk);
        #0.2;
      end
      accept_cycle[n] = cycle;
      next_offer = cycle + SLOT;
      @(negedge clk);
      train_valid = 1'b0;
      if (n % 64 == 63 && update_count > 0) begin
        next_offer = next_offer + 4 * SLOT;
      end
      if (n % 100 == 99) begin
        $display("qr_tb: cycle %0d, %0d training channels sent", cycle, n + 1);
      end
    end
    training_done = 1'b1;
  end

  // Count training stalls
  always @(posedge clk) begin
    if (train_valid && !train_ready) begin
      train_stall <= train_stall + 1;
      train_stall_run <= train_stall_run + 1;
      if (train_stall_run + 1 > train_stall_longest) begin
        train_stall_longest <= train_stall_run + 1;
      end
    end else begin
      train_stall_run <= 0;
    end
  end

  // Drive tracker updates on a grid of at least 36 cycles, from the start
  initial begin
    int next_offer;
    wait_cycles(20);
    next_offer = cycle;
    for (int n = 0; n < update_count; n++) begin
      next_offer = next_offer + TRACKER_GAP + ($urandom % spread);
      while (cycle < next_offer) @(negedge clk);
      update_valid = 1'b1;
      update_index = update_vectors[n][849:840];
      update_order = update_vectors[n][836:832];
      update_records = update_vectors[n][1026:851];
      update_keep = update_vectors[n][850];
      update_follow = update_vectors[n][837];
      update_h = update_vectors[n][831:384];
      #0.2;
      while (!update_ready) begin
        @(negedge clk);
        #0.2;
      end
      update_cycle[n] = cycle;
      @(negedge clk);
      update_valid = 1'b0;
    end
  end

  // Drive rebuild requests on the same kind of grid after the training field
  initial begin
    int next_offer;
    wait (training_done);
    @(negedge clk);
    next_offer = cycle;
    for (int n = 0; n < rebuild_count; n++) begin
      next_offer = next_offer + TRACKER_GAP + ($urandom % spread);
      while (cycle < next_offer) @(negedge clk);
      rebuild_valid = 1'b1;
      rebuild_word = rebuild_vectors[n][831:448];
      #0.2;
      while (!rebuild_ready) begin
        @(negedge clk);
        #0.2;
      end
      rebuild_cycle[n] = cycle;
      @(negedge clk);
      rebuild_valid = 1'b0;
    end
  end

  // Hold off store writes now and then, at most once a slot as the store's data reads do
  int write_hold_gap = 0;

  always @(negedge clk) begin
    if (write_hold_gap == 0 && ($urandom % 4) == 0) begin
      write_ready = 1'b0;
      write_hold_gap = SLOT - 1;
    end else begin
      write_ready = 1'b1;
      write_hold_gap = (write_hold_gap > 0) ? write_hold_gap - 1 : 0;
    end
  end

  // Check written words
  // An update marked to keep its word must finish without a store write.
  wire tracker_write = write_valid && write_ready && write_tracker;

  always @(posedge clk) begin
    if (!reset && tracker_write && !update_written) begin
      errors <= errors + 1;
      $display("qr_tb: cycle %0d, update write without update_written", cycle);
    end
    if (!reset && update_written) begin
      if (updated >= update_count) begin
        errors <= errors + 1;
        $display("qr_tb: cycle %0d, unexpected update", cycle);
      end else if (update_vectors[updated][850]) begin
        if (tracker_write) begin
          errors <= errors + 1;
          $display("qr_tb: cycle %0d, update %0d keeps its word but wrote index %0d", cycle, updated, write_index);
        end
      end else if (!tracker_write) begin
        errors <= errors + 1;
        $display("qr_tb: cycle %0d, update %0d finished without a write", cycle, updated);
      end else if (write_index != update_vectors[updated][849:840] || write_word != update_vectors[updated][383:0]) begin
        errors <= errors + 1;
        if (errors < 8) begin
          $display("qr_tb: cycle %0d, update %0d index %0d word %h", cycle, updated, write_index, write_word);
          $display("qr_tb:   expected index %0d word %h", update_vectors[updated][849:840], update_vectors[updated][383:0]);
        end
      end
      if (updated < update_count && cycle - update_cycle[updated] > update_latency_most) begin
        update_latency_most <= cycle - update_cycle[updated];
      end
      updated <= updated + 1;
    end
    if (!reset && write_valid && write_ready) begin
      if (!write_tracker) begin
        if (trained >= train_count) begin
          errors <= errors + 1;
          $display("qr_tb: cycle %0d, unexpected training write", cycle);
        end else begin
          if (write_index != train_vectors[trained][777:768] || write_word != train_vectors[trained][383:0]) begin
            errors <= errors + 1;
            if (errors < 8) begin
              $display("qr_tb: cycle %0d, tone %0d index %0d word %h", cycle, trained, write_index, write_word);
              $display("qr_tb:   expected index %0d word %h", train_vectors[trained][777:768], train_vectors[trained][383:0]);
            end
          end
          if (cycle - accept_cycle[trained] < latency_least) latency_least <= cycle - accept_cycle[trained];
          if (cycle - accept_cycle[trained] > latency_most) latency_most <= cycle - accept_cycle[trained];
        end
        trained <= trained + 1;
      end
    end
  end

  // Check rebuilt channels
  always @(posedge clk) begin
    if (!reset && rebuilt_valid) begin
      if (rebuilt >= rebuild_count) begin
        errors <= errors + 1;
        $display("qr_tb: cycle %0d, unexpected rebuilt channel", cycle);
      end else if (rebuilt_h != rebuild_vectors[rebuilt][447:0]) begin
        errors <= errors + 1;
        if (errors < 8) begin
          $display("qr_tb: cycle %0d, rebuild %0d gave %h", cycle, rebuilt, rebuilt_h);
          $display("qr_tb:   expected %h", rebuild_vectors[rebuilt][447:0]);
        end
      end
      if (rebuilt < rebuild_count && cycle - rebuild_cycle[rebuilt] > rebuild_latency_most) begin
        rebuild_latency_most <= cycle - rebuild_cycle[rebuilt];
      end
      rebuilt <= rebuilt + 1;
    end
  end

  // Measure lane use while training
  always @(posedge clk) begin
    if (!reset && !training_done && trained > 0) begin
      busy_cycles <= busy_cycles + 1;
      lane_issues <= lane_issues + $countones({dut.lane[0].cordic.issue_valid, dut.lane[1].cordic.issue_valid,
                                               dut.lane[2].cordic.issue_valid, dut.lane[3].cordic.issue_valid,
                                               dut.lane[4].cordic.issue_valid, dut.lane[5].cordic.issue_valid});
    end
  end

  // Trace handshakes when asked
  bit trace;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && train_valid && train_ready) $display("qr_tb: cycle %0d phase %0d train %0d", cycle, dut.phase, train_index);
    if (trace && update_valid && update_ready) $display("qr_tb: cycle %0d phase %0d update %0d order %0d", cycle, dut.phase, update_index, update_order);
    if (trace && write_valid && write_ready) $display("qr_tb: cycle %0d write %0d tracker %0d", cycle, write_index, write_tracker);
    if (trace && dut.boundary && dut.buffer_leaving) $display("qr_tb: cycle %0d start kind %0d index %0d", cycle, dut.buffer_kind, dut.buffer_index);
  end

  // Finish when everything is back
  initial begin
    wait (!reset);
    while (cycle < TIMEOUT && (trained < train_count || updated < update_count || rebuilt < rebuild_count)) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    $display("qr_tb: %0d training words, %0d update words, %0d rebuilt channels", trained, updated, rebuilt);
    $display("qr_tb: training latency %0d to %0d cycles from accept to write", latency_least, latency_most);
    $display("qr_tb: longest update %0d cycles, longest rebuild %0d cycles", update_latency_most, rebuild_latency_most);
    $display("qr_tb: training stalls %0d cycles, longest %0d", train_stall, train_stall_longest);
    if (update_count > 1 && rebuild_count > 1) begin
      $display("qr_tb: mean interval %0d.%02d cycles between updates, %0d.%02d between rebuilds",
               (update_cycle[update_count-1] - update_cycle[0]) / (update_count - 1),
               (update_cycle[update_count-1] - update_cycle[0]) * 100 / (update_count - 1) % 100,
               (rebuild_cycle[rebuild_count-1] - rebuild_cycle[0]) / (rebuild_count - 1),
               (rebuild_cycle[rebuild_count-1] - rebuild_cycle[0]) * 100 / (rebuild_count - 1) % 100);
    end
    $display("qr_tb: lane use while training %0d of %0d lane cycles", lane_issues, 6 * busy_cycles);
    if (trained != train_count || updated != update_count || rebuilt != rebuild_count) begin
      errors = errors + 1;
      $display("qr_tb: missing results");
    end
    if (train_pending) begin
      errors = errors + 1;
      $display("qr_tb: train_pending still set");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("qr_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
