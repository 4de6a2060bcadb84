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
  // keep the tones' spacing. Tones come at least 12 cycles apart, which lets one pending entry
  // and one result register serve.
  localparam LATENCY = 35;

  // Context carried with the vector: y, cfg, index, flags, order, R
  localparam CONTEXT_WIDTH = 96 + 8 + 11 + 3 + 5 + 192;

  // Delay the tone's valid to the word and to the result
  reg  [STORE_LATENCY+LATENCY-1:0] arrival;
  wire                             word_valid;

  always @(posedge clk) begin
    if (reset) begin
      arrival <= {(STORE_LATENCY+LATENCY){1'b0}};
    end else begin
      arrival <= {arrival[STORE_LATENCY+LATENCY-2:0], tone_valid};
    end
  end

  assign word_valid = arrival[STORE_LATENCY-1];
  assign search_valid = arrival[STORE_LATENCY+LATENCY-1];

  // Hold the tone until a rotator slot is free
  reg          pending;
  reg  [117:0] pending_tone;
  reg  [372:0] pending_word;
  wire [372:0] word;
  wire         start;
  wire         slot_free;

  assign word = pending ? pending_word : read_word[372:0];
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

  always @(posedge clk) begin
    if (tone_valid) begin
      pending_tone <= {tone_y, tone_cfg, tone_index, tone_in_range, tone_last, tone_tracked};
    end
    if (word_valid) begin
      pending_word <= read_word[372:0];
    end
  end

  // Replay the angles on y
  wire                     pass_busy;
  wire [2:0]               pass_level;
  wire [CONTEXT_WIDTH-1:0] pass_context;
  wire [95:0]              pass_z;

  mdet_rotator #(.CONTEXT_WIDTH(CONTEXT_WIDTH)) rotator (
    .clk           (clk),
    .reset         (reset),
    .start         (start),
    .start_y       (pending_tone[117:22]),
    .start_angles  (word[367:192]),
    .start_context ({pending_tone, word[372:368], word[191:0]}),
    .slot_free     (slot_free),
    .pass_busy     (pass_busy),
    .pass_level    (pass_level),
    .pass_context  (pass_context),
    .z             (pass_z)
  );

  // Divide while the vector passes levels 7 and 8, so the result lasts until search_valid
  mdet_reciprocal reciprocal (
    .clk      (clk),
    .reset    (reset),
    .start    (pass_busy & (pass_level == 3'd5)),
    .diagonal (pass_context[47:0]),
    .inverse  (search_inv)
  );

  // Capture the result after level 8
  reg [95:0]              result_z;
  reg [CONTEXT_WIDTH-1:0] result_context;

  always @(posedge clk) begin
    if (pass_busy & (pass_level == 3'd7)) begin
      result_z <= pass_z;
      result_context <= pass_context;
    end
  end

  assign search_z = result_z;
  assign search_y = result_context[314:219];
  assign search_cfg = result_context[218:211];
  assign search_index = result_context[210:200];
  assign search_in_range = result_context[199];
  assign search_last = result_context[198];
  assign search_tracked = result_context[197];
  assign search_order = result_context[196:192];
  assign search_r = result_context[191:0];

endmodule
