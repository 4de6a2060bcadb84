// Rotation unit

module mdet_rotation #(
  parameter STORE_LATENCY = 2
) (
  input  wire         clk,
  input  wire         reset,

  input  wire         tone_valid,
  input  wire [10:0]  tone_index,
  input  wire [95:0]  tone_y,
  input  wire [7:0]   tone_cfg,
  input  wire         tone_in_range,
  input  wire         tone_last,
  input  wire         tone_tracked,
  // The word's top 11 bits are spare.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [383:0] read_word,
  /* verilator lint_on UNUSEDSIGNAL */

  output wire         search_valid,
  output wire [95:0]  search_z,
  output wire [191:0] search_r,
  output wire [79:0]  search_inv,
  output wire [4:0]   search_order,
  output wire [7:0]   search_cfg,
  output wire [10:0]  search_index,
  output wire         search_in_range,
  output wire         search_last,
  output wire         search_tracked,
  output wire [95:0]  search_y
);

  // Cycles from the word to search_valid. At most two other tones are in the rotator, so a word
  // waits at most two cycles for a free slot; the latency covers that wait so that the results
  // keep the tones' spacing.
  localparam LATENCY = 35;

  // Cycles the reciprocals take, from their start to the result
  localparam DIVIDE = 11;

  // Tone fields (y, cfg, index, flags) and word fields (order, R) of one tone
  localparam TONE_WIDTH = 118;
  localparam WORD_WIDTH = 197;
  localparam ENTRY_WIDTH = TONE_WIDTH + WORD_WIDTH;

  // Delay the tone's valid to the word, the reciprocals and the result
  reg  [STORE_LATENCY+LATENCY-1:0] arrival;
  wire                             word_valid;
  wire                             divide_start;
  wire                             result_next;

  always @(posedge clk) begin
    if (reset) begin
      arrival <= {(STORE_LATENCY+LATENCY){1'b0}};
    end else begin
      arrival <= {arrival[STORE_LATENCY+LATENCY-2:0], tone_valid};
    end
  end

  assign word_valid = arrival[STORE_LATENCY-1];
  assign divide_start = arrival[STORE_LATENCY+LATENCY-1-DIVIDE];
  assign result_next = arrival[STORE_LATENCY+LATENCY-2];
  assign search_valid = arrival[STORE_LATENCY+LATENCY-1];

  // Keep each tone in one of four entries from its arrival until the next tone's result. A tone
  // comes at least 12 cycles after the one before, so the entry written by tone n + 4 was last
  // shown for tone n, whose successor's result has risen by the cycle after that write.
  reg  [1:0]               write_entry;
  reg  [1:0]               shown_entry;
  reg  [4*ENTRY_WIDTH-1:0] tone_store;
  wire [1:0]               word_entry;
  wire [1:0]               divide_entry;
  wire [ENTRY_WIDTH-1:0]   stored [0:3];

  assign word_entry = write_entry - 2'd1;
  assign divide_entry = shown_entry + 2'd1;

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : entries
      always @(posedge clk) begin
        if (tone_valid && write_entry == entry) begin
          tone_store[ENTRY_WIDTH*entry+WORD_WIDTH +: TONE_WIDTH] <=
            {tone_y, tone_cfg, tone_index, tone_in_range, tone_last, tone_tracked};
        end
        if (word_valid && word_entry == entry) begin
          tone_store[ENTRY_WIDTH*entry +: WORD_WIDTH] <= {read_word[372:368], read_word[191:0]};
        end
      end

      assign stored[entry] = tone_store[ENTRY_WIDTH*entry +: ENTRY_WIDTH];
    end
  endgenerate

  // Start the tone when the rotator has a free slot, holding it at most two cycles
  reg  pending;
  wire start;
  wire slot_free;

  assign start = (pending | word_valid) & slot_free;

  always @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (word_valid) begin
      pending <= ~slot_free;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // Advance the entry pointers: writes at the tone, the shown entry a cycle before each result
  always @(posedge clk) begin
    if (reset) begin
      write_entry <= 2'd0;
      shown_entry <= 2'd3;
    end else begin
      if (tone_valid) begin
        write_entry <= write_entry + 2'd1;
      end
      if (result_next) begin
        shown_entry <= shown_entry + 2'd1;
      end
    end
  end

  // Hold y for the start in its own register; the entries keep y only for search_y
  reg [95:0] start_y;

  always @(posedge clk) begin
    if (tone_valid) begin
      start_y <= tone_y;
    end
  end

  // Replay the angles on y
  wire        finish;
  wire [95:0] finish_z;

  mdet_rotator rotator (
    .clk         (clk),
    .reset       (reset),
    .word_valid  (word_valid),
    .word_angles (read_word[367:192]),
    .start       (start),
    .start_y     (start_y),
    .slot_free   (slot_free),
    .finish      (finish),
    .z           (finish_z)
  );

  // Divide while the tone passes the last levels; the result rises with search_valid
  wire [47:0] divide_diagonal;

  assign divide_diagonal = stored[divide_entry][47:0];

  mdet_reciprocal reciprocal (
    .clk      (clk),
    .reset    (reset),
    .start    (divide_start),
    .diagonal (divide_diagonal),
    .inverse  (search_inv)
  );

  // Capture z after level 8
  reg [95:0] result_z;

  always @(posedge clk) begin
    if (finish) begin
      result_z <= finish_z;
    end
  end

  // Show the entry of the latest result
  wire [ENTRY_WIDTH-1:0] shown_fields;

  assign shown_fields = stored[shown_entry];

  assign search_z = result_z;
  assign search_y = shown_fields[314:219];
  assign search_cfg = shown_fields[218:211];
  assign search_index = shown_fields[210:200];
  assign search_in_range = shown_fields[199];
  assign search_last = shown_fields[198];
  assign search_tracked = shown_fields[197];
  assign search_order = shown_fields[196:192];
  assign search_r = shown_fields[191:0];

endmodule
