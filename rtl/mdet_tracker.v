// Channel tracker

module mdet_tracker (
  input  wire         clk,
  input  wire         reset,

  input  wire         track_valid,
  input  wire [9:0]   track_index,
  input  wire [95:0]  track_y,
  // The refresh bit is set on every tracked tone
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   track_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [7:0]   track_symbol,
  output wire         track_full,
  output wire         track_busy,
  output wire         track_oldest_valid,
  output wire [9:0]   track_oldest_index,
  output wire [7:0]   track_oldest_symbol,
  output wire [1:0]   track_symbols_in_flight,

  input  wire         decision_valid,
  input  wire [9:0]   decision_index,
  input  wire [47:0]  decision_data,

  output wire         track_read_valid,
  input  wire         track_read_ready,
  output wire [9:0]   track_read_index,
  input  wire         track_read_word_valid,
  input  wire [383:0] track_read_word,

  output wire         rebuild_valid,
  input  wire         rebuild_ready,
  output wire [383:0] rebuild_word,
  input  wire         rebuilt_valid,
  input  wire [447:0] rebuilt_h,

  output wire         update_valid,
  input  wire         update_ready,
  output wire [9:0]   update_index,
  output wire [447:0] update_h,
  output wire [4:0]   update_order,
  output wire [175:0] update_records,
  output wire         update_keep,
  output wire         update_follow,
  input  wire         update_written
);

  genvar p;

  // Queue
  wire        queue_full;
  wire        admitted_busy;
  wire [9:0]  admitted_index;
  wire        next_valid;
  wire [9:0]  next_index;
  wire [7:0]  next_address;
  wire        next_take;
  wire        decided;
  wire        entry_request;
  wire [7:0]  entry_address;
  wire        entry_grant;
  wire        entry_valid;
  wire [95:0] entry_y;
  wire [47:0] entry_decisions;
  wire [2:0]  entry_constellation;
  wire [3:0]  entry_step;
  reg         retire;

  mdet_tracker_queue u_queue (
    .clk                 (clk),
    .reset               (reset),
    .admit_valid         (track_valid),
    .admit_index         (track_index),
    .admit_y             (track_y),
    .admit_cfg           (track_cfg[6:0]),
    .decision_valid      (decision_valid),
    .decision_index      (decision_index),
    .decision_data       (decision_data),
    .retire              (retire),
    .full                (queue_full),
    .busy                (admitted_busy),
    .admitted_index      (admitted_index),
    .next_valid          (next_valid),
    .next_index          (next_index),
    .next_address        (next_address),
    .next_take           (next_take),
    .decided             (decided),
    .entry_request       (entry_request),
    .entry_address       (entry_address),
    .entry_grant         (entry_grant),
    .entry_valid         (entry_valid),
    .entry_y             (entry_y),
    .entry_decisions     (entry_decisions),
    .entry_constellation (entry_constellation),
    .entry_step          (entry_step)
  );

  // Register the write-back: it arrives late from the QR unit and the store
  always @(posedge clk) begin
    if (reset) begin
      retire <= 1'b0;
    end else begin
      retire <= update_written;
    end
  end

  // Stored word: fetch from the store, hold until the QR unit takes it
  localparam [1:0] WORD_EMPTY = 2'd0;
  localparam [1:0] WORD_FETCH = 2'd1;
  localparam [1:0] WORD_FULL = 2'd2;

  reg  [1:0]   word_state;
  reg  [383:0] word;
  reg  [9:0]   word_index;
  reg  [7:0]   word_address;
  reg  [8:0]   decided_count;

  wire rebuild_taken = rebuild_valid && rebuild_ready;

  assign track_read_valid = word_state == WORD_EMPTY && next_valid;
  assign track_read_index = next_index;
  assign next_take = track_read_valid && track_read_ready;
  assign rebuild_word = word;

  always @(posedge clk) begin
    if (reset) begin
      word_state <= WORD_EMPTY;
    end else if (next_take) begin
      word_state <= WORD_FETCH;
    end else if (word_state == WORD_FETCH && track_read_word_valid) begin
      word_state <= WORD_FULL;
    end else if (rebuild_taken) begin
      word_state <= WORD_EMPTY;
    end
  end

  always @(posedge clk) begin
    if (next_take) begin
      word_index <= next_index;
      word_address <= next_address;
    end
    if (word_state == WORD_FETCH && track_read_word_valid) begin
      word <= track_read_word;
    end
  end

  // Count decided tones not yet sent for rebuild
  always @(posedge clk) begin
    if (reset) begin
      decided_count <= 9'd0;
    end else if (decided && !rebuild_taken) begin
      decided_count <= decided_count + 9'd1;
    end else if (!decided && rebuild_taken) begin
      decided_count <= decided_count - 9'd1;
    end
  end

  // Landing buffers, reserved in order when a rebuild is requested
  // Four keep a rebuild going every 48 cycles: each buffer is held from the request through the
  // reverse replay and the wait for the tone's decisions until the LMS step starts.
  localparam [1:0] LANDING_FREE = 2'd0;
  localparam [1:0] LANDING_WAIT = 2'd1;
  localparam [1:0] LANDING_FULL = 2'd2;
  localparam       LANDINGS = 4;

  reg  [1:0]   landing_state [0:LANDINGS-1];
  reg  [447:0] landing [0:LANDINGS-1];
  reg  [9:0]   landing_index [0:LANDINGS-1];
  reg  [4:0]   landing_order [0:LANDINGS-1];
  reg  [175:0] landing_records [0:LANDINGS-1];
  reg  [7:0]   landing_address [0:LANDINGS-1];
  reg  [1:0]   reserve;
  reg  [1:0]   land;
  reg  [1:0]   leave;
  reg          operands_requested;
  wire [447:0] rebuilt_rows;
  wire         start;
  wire         start_ready;
  wire         load_free;

  assign rebuild_valid = word_state == WORD_FULL && decided_count != 9'd0 && landing_state[reserve] == LANDING_FREE;

  generate
    for (p = 0; p < 16; p = p + 1) begin : g_rows
      assign rebuilt_rows[28*p +: 28] = rebuilt_h[112*(p%4) + 28*(p/4) +: 28];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      reserve <= 2'd0;
      land <= 2'd0;
      leave <= 2'd0;
    end else begin
      if (rebuild_taken) begin
        reserve <= reserve + 2'd1;
      end
      if (rebuilt_valid) begin
        land <= land + 2'd1;
      end
      if (start) begin
        leave <= leave + 2'd1;
      end
    end
  end

  generate
    for (p = 0; p < LANDINGS; p = p + 1) begin : g_landing
      localparam [1:0] NUMBER = p;

      always @(posedge clk) begin
        if (reset) begin
          landing_state[p] <= LANDING_FREE;
        end else if (rebuild_taken && reserve == NUMBER) begin
          landing_state[p] <= LANDING_WAIT;
        end else if (rebuilt_valid && land == NUMBER) begin
          landing_state[p] <= LANDING_FULL;
        end else if (start && leave == NUMBER) begin
          landing_state[p] <= LANDING_FREE;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rebuild_taken) begin
      landing_index[reserve] <= word_index;
      landing_order[reserve] <= word[372:368];
      landing_records[reserve] <= word[367:192];
      landing_address[reserve] <= word_address;
    end
    if (rebuilt_valid) begin
      landing[land] <= rebuilt_rows;
    end
  end

  // Read the received vector and decisions of the next tone for the LMS step
  wire leaving_busy = landing_state[leave] != LANDING_FREE;

  assign entry_request = leaving_busy && !operands_requested && load_free;
  assign entry_address = landing_address[leave];
  assign start = landing_state[leave] == LANDING_FULL && start_ready;

  always @(posedge clk) begin
    if (reset) begin
      operands_requested <= 1'b0;
    end else if (entry_grant) begin
      operands_requested <= 1'b1;
    end else if (start) begin
      operands_requested <= 1'b0;
    end
  end

  // LMS step and update request
  wire         lms_holding;
  wire         lms_update_valid;
  wire         lms_update_ready;
  wire [9:0]   lms_update_index;
  reg  [2:0]   sent_count;

  wire sent_room = sent_count != 3'd4;

  assign update_valid = lms_update_valid && sent_room;
  assign lms_update_ready = update_ready && sent_room;
  assign update_index = lms_update_index;

  mdet_lms u_lms (
    .clk                (clk),
    .reset              (reset),
    .load_valid         (entry_valid),
    .load_y             (entry_y),
    .load_decisions     (entry_decisions),
    .load_constellation (entry_constellation),
    .load_step          (entry_step),
    .load_free          (load_free),
    .start              (start),
    .start_h            (landing[leave]),
    .start_index        (landing_index[leave]),
    .start_order        (landing_order[leave]),
    .start_records      (landing_records[leave]),
    .start_ready        (start_ready),
    .holding            (lms_holding),
    .update_valid       (lms_update_valid),
    .update_ready       (lms_update_ready),
    .update_index       (lms_update_index),
    .update_order       (update_order),
    .update_records     (update_records),
    .update_keep        (update_keep),
    .update_follow      (update_follow),
    .update_h           (update_h)
  );

  // Indices of updates sent and not yet written back
  reg  [9:0] sent_index [0:3];
  reg  [1:0] sent_head;
  reg  [1:0] sent_tail;

  wire update_taken = update_valid && update_ready;

  always @(posedge clk) begin
    if (reset) begin
      sent_head <= 2'd0;
      sent_tail <= 2'd0;
      sent_count <= 3'd0;
    end else begin
      if (update_taken) begin
        sent_tail <= sent_tail + 2'd1;
      end
      if (retire) begin
        sent_head <= sent_head + 2'd1;
      end
      if (update_taken && !retire) begin
        sent_count <= sent_count + 3'd1;
      end else if (!update_taken && retire) begin
        sent_count <= sent_count - 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (update_taken) begin
      sent_index[sent_tail] <= lms_update_index;
    end
  end

  // Oldest update in flight: sent, in the LMS step, landing, stored word, next entry, admitted
  // Buffers are reserved and freed in order, so the oldest landing buffer is busy whenever any is.
  wire [9:0] oldest_index = (sent_count != 3'd0) ? sent_index[sent_head] :
                              lms_holding ? lms_update_index :
                              leaving_busy ? landing_index[leave] :
                              (word_state != WORD_EMPTY) ? word_index :
                              next_valid ? next_index : admitted_index;

  // Symbols with updates in flight, oldest first
  reg  [7:0] group_symbol [0:2];
  reg  [8:0] group_count [0:2];
  reg  [1:0] groups;


  // Drop the oldest group when its last update is written
  wire       group_leave = retire && group_count[0] == 9'd1;
  wire [1:0] remaining = groups - {1'b0, group_leave};
  wire [7:0] kept_symbol [0:2];
  wire [8:0] kept_count [0:2];

  assign kept_symbol[0] = group_leave ? group_symbol[1] : group_symbol[0];
  assign kept_symbol[1] = group_leave ? group_symbol[2] : group_symbol[1];
  assign kept_symbol[2] = group_symbol[2];
  assign kept_count[0] = group_leave ? group_count[1] : group_count[0] - {8'd0, retire};
  assign kept_count[1] = group_leave ? group_count[2] : group_count[1];
  assign kept_count[2] = group_leave ? 9'd0 : group_count[2];

  // Count the admitted tone in the newest group, or open a group for its symbol
  wire [1:0] last = remaining - 2'd1;
  wire [7:0] last_symbol = (remaining == 2'd3) ? kept_symbol[2] :
                           (remaining == 2'd2) ? kept_symbol[1] : kept_symbol[0];

  // A fourth symbol cannot arrive while the input waits on two earlier ones; merge it if it does.
  wire       group_join = remaining != 2'd0 && (last_symbol == track_symbol || remaining == 2'd3);
  wire       group_open = track_valid && !group_join;

  always @(posedge clk) begin
    if (reset) begin
      groups <= 2'd0;
    end else begin
      groups <= remaining + {1'b0, group_open};
    end
  end

  generate
    for (p = 0; p < 3; p = p + 1) begin : g_group
      localparam [1:0] SLOT = p;

      always @(posedge clk) begin
        if (reset) begin
          group_count[p] <= 9'd0;
        end else if (group_open && remaining == SLOT) begin
          group_count[p] <= 9'd1;
        end else if (track_valid && group_join && last == SLOT) begin
          group_count[p] <= kept_count[p] + 9'd1;
        end else begin
          group_count[p] <= kept_count[p];
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          group_symbol[p] <= 8'd0;
        end else if (group_open && remaining == SLOT) begin
          group_symbol[p] <= track_symbol;
        end else begin
          group_symbol[p] <= kept_symbol[p];
        end
      end
    end
  endgenerate

  // Register the exports to the input stage; they lag the queue by a cycle, which only
  // holds tones back longer
  reg        full_out;
  reg        busy_out;
  reg  [9:0] oldest_index_out;
  reg  [7:0] oldest_symbol_out;
  reg  [1:0] groups_out;

  always @(posedge clk) begin
    if (reset) begin
      full_out <= 1'b0;
      busy_out <= 1'b0;
      groups_out <= 2'd0;
    end else begin
      full_out <= queue_full;
      busy_out <= admitted_busy;
      groups_out <= groups;
    end
  end

  always @(posedge clk) begin
    oldest_index_out <= oldest_index;
    oldest_symbol_out <= group_symbol[0];
  end

  assign track_full = full_out;
  assign track_busy = busy_out;
  assign track_oldest_valid = busy_out;
  assign track_oldest_index = oldest_index_out;
  assign track_oldest_symbol = oldest_symbol_out;
  assign track_symbols_in_flight = groups_out;

endmodule
