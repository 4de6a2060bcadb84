// Rotation unit bench

`timescale 1ns / 1ps

module rotation_tb;

  localparam STORE_LATENCY = 2;
  localparam LATENCY = 35;
  localparam MAXIMUM_TONES = 20000;

  reg          clk;
  reg          reset;
  reg          tone_valid;
  reg  [10:0]  tone_index;
  reg  [95:0]  tone_y;
  reg  [7:0]   tone_cfg;
  reg          tone_in_range;
  reg          tone_last;
  reg          tone_tracked;
  reg  [383:0] read_word;

  wire         search_valid;
  wire [95:0]  search_z;
  wire [191:0] search_r;
  wire [79:0]  search_inv;
  wire [4:0]   search_order;
  wire [7:0]   search_cfg;
  wire [10:0]  search_index;
  wire         search_in_range;
  wire         search_last;
  wire         search_tracked;
  wire [95:0]  search_y;

  mdet_rotation #(.STORE_LATENCY(STORE_LATENCY)) dut (
    .clk             (clk),
    .reset           (reset),
    .tone_valid      (tone_valid),
    .tone_index      (tone_index),
    .tone_y          (tone_y),
    .tone_cfg        (tone_cfg),
    .tone_in_range   (tone_in_range),
    .tone_last       (tone_last),
    .tone_tracked    (tone_tracked),
    .read_word       (read_word),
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
    .search_y        (search_y)
  );

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // Vector lines: stimulus gap [511:504], cfg [503:496], index [494:484], in_range, last and
  // tracked [482:480], y [479:384], word [383:0]; expectation z [175:80], inv [79:0]
  reg  [511:0] stimulus [0:MAXIMUM_TONES-1];
  reg  [175:0] expect_line [0:MAXIMUM_TONES-1];
  string       folder;
  integer      tones;
  integer      cycle;
  integer      word_cycle [0:MAXIMUM_TONES-1];
  integer      sent;
  integer      received;
  integer      errors;
  integer      latency_low;
  integer      latency_high;
  integer      minimum_gap;
  integer      last_output;
  integer      waits [0:3];
  integer      i;

  // Load the vectors
  initial begin
    sent = 0;
    received = 0;
    errors = 0;
    latency_low = 1 << 30;
    latency_high = 0;
    minimum_gap = 1 << 30;
    last_output = -1000;
    for (i = 0; i < 4; i = i + 1) waits[i] = 0;
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/rotation";
    for (i = 0; i < MAXIMUM_TONES; i = i + 1) stimulus[i] = {512{1'b1}};
    $readmemh({folder, "/rotation_stimulus.hex"}, stimulus);
    $readmemh({folder, "/rotation_expect.hex"}, expect_line);
    tones = 0;
    while (tones < MAXIMUM_TONES && stimulus[tones] !== {512{1'b1}}) tones = tones + 1;
    $display("rotation_tb: %0d tones from %0s", tones, folder);
    if (tones == 0) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Drive the tones and their words
  reg [511:0] line;
  integer     gap;

  initial begin
    reset = 1'b1;
    tone_valid = 1'b0;
    tone_index = 11'd0;
    tone_y = 96'd0;
    tone_cfg = 8'd0;
    tone_in_range = 1'b0;
    tone_last = 1'b0;
    tone_tracked = 1'b0;
    read_word = 384'd0;
    repeat (6) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);
    while (sent < tones) begin
      line = stimulus[sent];
      gap = {24'd0, line[511:504]};
      tone_valid = 1'b1;
      tone_cfg = line[503:496];
      tone_index = line[494:484];
      tone_in_range = line[482];
      tone_last = line[481];
      tone_tracked = line[480];
      tone_y = line[479:384];
      @(negedge clk);
      tone_valid = 1'b0;
      tone_y = {3{$urandom}};
      repeat (STORE_LATENCY - 1) @(negedge clk);
      read_word = line[383:0];
      @(negedge clk);
      read_word = {12{$urandom}};
      sent = sent + 1;
      repeat (gap - STORE_LATENCY - 1) @(negedge clk);
    end
    repeat (LATENCY + 40) @(negedge clk);
    if (received != tones) begin
      $display("rotation_tb: %0d results for %0d tones", received, tones);
      errors = errors + 1;
    end
    $display("rotation_tb: latency from word to search_valid %0d..%0d cycles, closest results %0d cycles apart",
             latency_low, latency_high, minimum_gap);
    $display("rotation_tb: words started after 0, 1, 2 cycles: %0d, %0d, %0d", waits[0], waits[1], waits[2]);
    if (errors == 0 && latency_high <= LATENCY) begin
      $display("rotation_tb: %0d tones, all z and inv equal to the model", tones);
      $display("BENCH PASS");
    end else begin
      $display("rotation_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Check every result against the model and the tone it belongs to
  reg [511:0] sent_line;
  integer     latency;

  integer words;
  integer word_seen;

  initial begin
    cycle = 0;
    words = 0;
    word_seen = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;

      // Note when each word is taken and how long it waits for a rotator slot
      if (!reset && dut.word_valid) begin
        word_cycle[words] = cycle;
        word_seen = cycle;
        words = words + 1;
      end
      if (!reset && dut.start) waits[cycle - word_seen] = waits[cycle - word_seen] + 1;

      // Check the result
      if (!reset && search_valid) begin
        if (received >= tones) begin
          $display("rotation_tb: result without a tone at cycle %0d", cycle);
          errors = errors + 1;
        end else begin
          sent_line = stimulus[received];
          latency = cycle - word_cycle[received];
          if (latency < latency_low) latency_low = latency;
          if (latency > latency_high) latency_high = latency;
          if (cycle - last_output < minimum_gap) minimum_gap = cycle - last_output;
          last_output = cycle;
          if (search_z !== expect_line[received][175:80] || search_inv !== expect_line[received][79:0]) begin
            if (errors < 10) begin
              $display("rotation_tb: tone %0d z %h inv %h, model z %h inv %h", received, search_z, search_inv,
                       expect_line[received][175:80], expect_line[received][79:0]);
            end
            errors = errors + 1;
          end
          if (search_y !== sent_line[479:384] || search_r !== sent_line[191:0] || search_order !== sent_line[372:368] ||
              search_cfg !== sent_line[503:496] || search_index !== sent_line[494:484] ||
              {search_in_range, search_last, search_tracked} !== sent_line[482:480]) begin
            if (errors < 10) $display("rotation_tb: tone %0d context differs", received);
            errors = errors + 1;
          end
          received = received + 1;
          if (received % 1000 == 0) $display("rotation_tb: %0d tones checked, %0d errors", received, errors);
        end
      end
    end
  end

endmodule
