// Sorted QR unit

module mdet_qr (
  input  wire         clk,
  input  wire         reset,

  input  wire         train_valid,
  output wire         train_ready,
  input  wire [9:0]   train_index,
  input  wire [383:0] train_h,
  output wire         train_pending,

  input  wire         update_valid,
  output wire         update_ready,
  input  wire [9:0]   update_index,
  input  wire [447:0] update_h,
  input  wire [4:0]   update_order,
  input  wire [175:0] update_records,
  input  wire         update_keep,
  input  wire         update_follow,

  input  wire         rebuild_valid,
  output wire         rebuild_ready,
  input  wire [383:0] rebuild_word,
  output wire         rebuilt_valid,
  output reg  [447:0] rebuilt_h,

  output reg          write_valid,
  input  wire         write_ready,
  output reg  [9:0]   write_index,
  output reg  [383:0] write_word,
  output reg          write_tracker,
  output wire         update_written
);

  localparam SLOT = 12;
  localparam LANES = 6;
  localparam ELEMENTS = 32;
  localparam ANGLES = 16;

  localparam [1:0] TRAINING = 2'd0;
  localparam [1:0] UPDATE = 2'd1;
  localparam [1:0] REBUILD = 2'd2;

  // Schedule tables
  // Jobs of one kind never meet on a lane. The forward and reverse schedules share lane phases,
  // so a job waits while one of the other kind holds an age that its wait mask names.
  `include "mdet_qr_schedule.vh"

  localparam OPS = FORWARD_OPS + REBUILD_OPS;
  localparam FORWARD_AGE = FORWARD_END / SLOT;
  localparam FORWARD_PHASE = FORWARD_END % SLOT;
  localparam REBUILD_AGE = REBUILD_END / SLOT;
  localparam REBUILD_PHASE = REBUILD_END % SLOT;

  // Age in which the vectoring of an angle issues
  function integer vector_age;
    input integer angle;
    integer n;
    begin
      vector_age = 0;
      for (n = 0; n < FORWARD_OPS; n = n + 1) begin
        if (OP_VECTOR[n] && {28'd0, OP_ANGLE[4*n +: 4]} == angle) begin
          vector_age = {28'd0, OP_AGE[4*n +: 4]};
        end
      end
    end
  endfunction

  // Stored record of an update at an age before its vectoring, where no record register serves
  function stored_only;
    input integer entry;
    begin
      stored_only = !RECORD_HELD[entry] && entry / ANGLES <= vector_age(entry % ANGLES);
    end
  endfunction

  function integer stored_slot;
    input integer entry;
    integer m;
    begin
      stored_slot = 0;
      for (m = 0; m < entry; m = m + 1) begin
        stored_slot = stored_slot + (stored_only(m) ? 1 : 0);
      end
    end
  endfunction

  function integer last_vector_age;
    input integer angles;
    integer m;
    begin
      last_vector_age = 0;
      for (m = 0; m < angles; m = m + 1) begin
        if (vector_age(m) > last_vector_age) begin
          last_vector_age = vector_age(m);
        end
      end
    end
  endfunction

  localparam STORED_SLOTS = stored_slot(AGES * ANGLES);
  localparam ORDER_AGES = last_vector_age(ANGLES) + 1;

  // Element number of row r, column c, part p
  function integer element;
    input integer r;
    input integer c;
    input integer p;
    begin
      element = (r * 4 + c) * 2 + p;
    end
  endfunction

  // Saturate a rounded result to 12 bits of R, held sign-extended in 14
  function [13:0] saturate_r;
    input signed [15:0] value;
    begin
      saturate_r = (value > 16'sd2047) ? 14'h07FF : (value < -16'sd2048) ? 14'h3800 : value[13:0];
    end
  endfunction

  // Saturate a rounded result to a 14-bit channel part
  function [13:0] saturate_channel;
    input signed [15:0] value;
    begin
      saturate_channel = (value > 16'sd8191) ? 14'h1FFF : (value < -16'sd8192) ? 14'h2000 : value[13:0];
    end
  endfunction

  // Test whether a value lies in the window of the stored-record rule, below 128 in magnitude
  function near_window;
    input [19:0] value;
    begin
      near_window = (value[19:7] == 13'd0) || (&value[19:7] && value[6:0] != 7'd0);
    end
  endfunction

  // The last angle of each column, whose vectoring gives the diagonal element
  localparam [15:0] DIAGONAL_ANGLES = 16'b1100_1000_0100_0000;

  // Test whether a value is at least 256 in magnitude, the least other coordinate of a kept step
  function at_least;
    input [19:0] value;
    begin
      at_least = value[19] ? !(&value[19:8] && value[7:0] != 8'd0) : value[18:8] != 11'd0;
    end
  endfunction

  genvar k;
  genvar e;
  genvar i;
  genvar n;
  genvar a;
  genvar l;

  integer j;

  // Slot phase
  reg  [3:0] phase;
  wire       boundary;

  assign boundary = phase == SLOT - 1;

  always @(posedge clk) begin
    if (reset) begin
      phase <= 4'd0;
    end else if (boundary) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // Count slots in threes
  reg [1:0] third;

  always @(posedge clk) begin
    if (reset) begin
      third <= 2'd0;
    end else if (boundary) begin
      third <= (third == 2'd2) ? 2'd0 : third + 2'd1;
    end
  end

  // Job of each age
  reg        job_valid [0:AGES-1];
  reg        job_rebuild [0:AGES-1];
  reg        job_tracker [0:AGES-1];
  reg  [9:0] job_index [0:AGES-1];
  reg  [4:0] job_order [0:AGES-1];
  reg        job_keep [0:AGES-1];
  reg        job_follow [0:ORDER_AGES-1];

  // Request buffer
  reg          buffer_valid;
  reg  [1:0]   buffer_kind;
  reg  [9:0]   buffer_index;
  reg  [447:0] buffer_data;
  reg  [4:0]   buffer_order;
  reg          buffer_keep;
  reg          buffer_follow;
  reg  [175:0] buffer_records;

  wire         order_ready;
  wire [7:0]   order;
  wire [4:0]   order_code;
  wire         buffer_leaving;
  wire         buffer_open;
  wire         take_train;
  wire         take_update;
  wire         take_rebuild;

  // Decide whether the buffered job may start
  // A rebuild starts only in the first slot of three and, while rebuilds run, an update only in
  // the second. The schedules never meet there, so the tracker keeps a rebuild and an update
  // every three slots; the wait masks cover every other mix.
  reg forward_blocked;
  reg rebuild_blocked;
  reg rebuilds_running;
  reg buffer_start;

  always @* begin
    forward_blocked = 1'b0;
    rebuild_blocked = 1'b0;
    rebuilds_running = 1'b0;
    for (j = 0; j < AGES; j = j + 1) begin
      if (job_valid[j] && job_rebuild[j]) begin
        rebuilds_running = 1'b1;
      end
      if (job_valid[j] && job_rebuild[j] && FORWARD_WAITS[j]) begin
        forward_blocked = 1'b1;
      end
      if (job_valid[j] && !job_rebuild[j] && REBUILD_WAITS[j]) begin
        rebuild_blocked = 1'b1;
      end
    end
  end

  always @* begin
    case (buffer_kind)
      REBUILD: buffer_start = third == 2'd0 && !rebuild_blocked;
      UPDATE:  buffer_start = (third == 2'd1 || !rebuilds_running) && order_ready && !forward_blocked;
      default: buffer_start = order_ready && !forward_blocked;
    endcase
  end

  assign buffer_leaving = boundary && buffer_valid && buffer_start;
  assign buffer_open = !buffer_valid || buffer_leaving;

  // Take a tracker request only for a slot in which it may start
  // While rebuilds run, an update taken late in a slot would miss its order and hold the buffer
  // for three slots, so it waits outside.
  wire [1:0] next_third;
  wire       rebuild_turn;
  wire       update_turn;

  assign next_third = !boundary ? third : (third == 2'd2) ? 2'd0 : third + 2'd1;
  assign rebuild_turn = next_third == 2'd0;
  assign update_turn = !rebuilds_running || (next_third == 2'd1 && (boundary || phase <= 4'd3));
  assign take_train = train_valid && buffer_open;
  assign take_update = update_valid && buffer_open && !train_valid && update_turn && !(rebuild_turn && rebuild_valid);
  assign take_rebuild = rebuild_valid && buffer_open && !train_valid && rebuild_turn;

  assign train_ready = buffer_open;
  assign update_ready = buffer_open && !train_valid && update_turn && !(rebuild_turn && rebuild_valid);
  assign rebuild_ready = buffer_open && !train_valid && rebuild_turn;

  always @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else if (take_train || take_update || take_rebuild) begin
      buffer_valid <= 1'b1;
    end else if (buffer_leaving) begin
      buffer_valid <= 1'b0;
    end
  end

  // Hold a channel as 14-bit parts with two fraction bits, and a word in its own layout
  wire [447:0] train_parts;

  generate
    for (i = 0; i < 32; i = i + 1) begin : train_part
      assign train_parts[14*i +: 14] = {train_h[12*i +: 12], 2'b00};
    end
  endgenerate

  always @(posedge clk) begin
    if (take_train) begin
      buffer_kind <= TRAINING;
      buffer_index <= train_index;
      buffer_data <= train_parts;
    end else if (take_update) begin
      buffer_kind <= UPDATE;
      buffer_index <= update_index;
      buffer_data <= update_h;
      buffer_order <= update_order;
      buffer_keep <= update_keep;
      buffer_follow <= update_follow;
      buffer_records <= update_records;
    end else if (take_rebuild) begin
      buffer_kind <= REBUILD;
      buffer_data <= {64'd0, rebuild_word};
    end
  end

  // Column norms and order of a channel
  // An update ranks the columns against the stored order, so that the rebuild error of a static
  // channel cannot swap two columns of nearly equal norm on every refresh.
  wire [255:0] buffer_top;
  wire [7:0]   stored_order;

  generate
    for (i = 0; i < 32; i = i + 1) begin : top_bits
      assign buffer_top[8*i +: 8] = buffer_data[14*i+6 +: 8];
    end
  endgenerate

  mdet_order_decode stored_decode (
    .code   (buffer_order),
    .stream (stored_order)
  );

  mdet_qr_norms ordering (
    .clk        (clk),
    .reset      (reset),
    .start      (take_train || take_update),
    .h_top      (buffer_top),
    .keep       (buffer_kind == UPDATE),
    .previous   (stored_order),
    .ready      (order_ready),
    .order      (order),
    .order_code (order_code)
  );

  // Initial elements: the sorted channel, or R of a stored word
  wire [20*ELEMENTS-1:0] load_bus;
  wire [111:0]           sorted_column [0:3];

  generate
    for (k = 0; k < 4; k = k + 1) begin : sorted
      assign sorted_column[k] = buffer_data[112*order[2*k +: 2] +: 112];
    end

    for (k = 0; k < 4; k = k + 1) begin : load_row
      for (e = 0; e < 4; e = e + 1) begin : load_column
        wire [11:0] r_re;
        wire [11:0] r_im;
        wire [19:0] part_re;
        wire [19:0] part_im;

        if (e == k) begin : diagonal
          assign r_re = buffer_data[12*k +: 12];
          assign r_im = 12'd0;
        end else if (e > k) begin : upper
          localparam PAIR = (k == 0) ? e - 1 : (k == 1) ? e + 1 : 5;
          assign r_re = buffer_data[48 + 24*PAIR +: 12];
          assign r_im = buffer_data[60 + 24*PAIR +: 12];
        end else begin : lower
          assign r_re = 12'd0;
          assign r_im = 12'd0;
        end

        // R enters with six fraction bits below it, a channel part with four below its own two
        assign part_re = buffer_kind == REBUILD ? {{2{r_re[11]}}, r_re, 6'd0} :
                                                  {{2{sorted_column[e][28*k+13]}}, sorted_column[e][28*k +: 14], 4'd0};
        assign part_im = buffer_kind == REBUILD ? {{2{r_im[11]}}, r_im, 6'd0} :
                                                  {{2{sorted_column[e][28*k+27]}}, sorted_column[e][28*k+14 +: 14], 4'd0};

        assign load_bus[20*element(k, e, 0) +: 20] = part_re;
        assign load_bus[20*element(k, e, 1) +: 20] = part_im;
      end
    end
  endgenerate

  // Move jobs on at slot boundaries
  always @(posedge clk) begin
    if (reset) begin
      job_valid[0] <= 1'b0;
    end else if (boundary) begin
      job_valid[0] <= buffer_leaving;
    end
  end

  always @(posedge clk) begin
    if (boundary) begin
      job_rebuild[0] <= buffer_kind == REBUILD;
      job_tracker[0] <= buffer_kind == UPDATE;
      job_keep[0] <= buffer_kind == UPDATE && buffer_keep;
      job_follow[0] <= buffer_kind == UPDATE && buffer_follow && order_code == buffer_order;
      job_index[0] <= buffer_index;
      job_order[0] <= buffer_kind == REBUILD ? buffer_data[372:368] : order_code;
    end
  end

  generate
    for (k = 1; k < AGES; k = k + 1) begin : job_shift
      always @(posedge clk) begin
        if (reset) begin
          job_valid[k] <= 1'b0;
        end else if (boundary) begin
          job_valid[k] <= job_valid[k-1];
        end
      end

      always @(posedge clk) begin
        if (boundary) begin
          job_rebuild[k] <= job_rebuild[k-1];
          job_tracker[k] <= job_tracker[k-1];
          job_keep[k] <= job_keep[k-1];
          job_index[k] <= job_index[k-1];
          job_order[k] <= job_order[k-1];
        end
      end
    end

    for (k = 1; k < ORDER_AGES; k = k + 1) begin : order_shift
      always @(posedge clk) begin
        if (boundary) begin
          job_follow[k] <= job_follow[k-1];
        end
      end
    end
  endgenerate

  // Lane results
  wire [LANES-1:0]    lane_valid;
  wire [LANES-1:0]    lane_rebuild;
  wire [20*LANES-1:0] lane_u;
  wire [20*LANES-1:0] lane_v;
  // Only the top 16 bits of a rounding output are taken, and v only where a lane rounds it
  /* verilator lint_off UNUSEDSIGNAL */
  wire [20*LANES-1:0] lane_u_final;
  wire [20*LANES-1:0] lane_v_final;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [14*LANES-1:0] lane_u_rounded;
  wire [14*ROUNDED_V_LANES-1:0] lane_v_rounded;
  wire [11*LANES-1:0] lane_record;

  // State of every age
  wire [20*ELEMENT_SLOTS-1:0] element_bus;
  wire [14*RESULT_SLOTS-1:0]  result_bus;
  wire [11*RECORD_SLOTS-1:0]  record_bus;
  wire [11*STORED_SLOTS-1:0]  stored_bus;

  // Jobs of the next cycle
  wire [3:0]      phase_next;
  wire [AGES-1:0] valid_next;
  wire [AGES-1:0] rebuild_next;

  assign phase_next = boundary ? 4'd0 : phase + 4'd1;
  assign valid_next[0] = boundary ? buffer_leaving : job_valid[0];
  assign rebuild_next[0] = boundary ? buffer_kind == REBUILD : job_rebuild[0];

  generate
    for (k = 1; k < AGES; k = k + 1) begin : next_age
      assign valid_next[k] = boundary ? job_valid[k-1] : job_valid[k];
      assign rebuild_next[k] = boundary ? job_rebuild[k-1] : job_rebuild[k];
    end
  endgenerate

  wire [ORDER_AGES-1:0] follow_next;

  assign follow_next[0] = boundary ? buffer_kind == UPDATE && buffer_follow && order_code == buffer_order :
                                         job_follow[0];

  generate
    for (k = 1; k < ORDER_AGES; k = k + 1) begin : next_order
      assign follow_next[k] = boundary ? job_follow[k-1] : job_follow[k];
    end
  endgenerate

  // Issue and landing strobes of every operation
  // Register the issue strobes a cycle ahead, since the operand multiplexers and the first
  // micro-rotation share the issue cycle.
  reg  [OPS-1:0] issue_hit;
  wire [OPS-1:0] keep_hit;
  wire [OPS-1:0] land_hit;

  generate
    for (n = 0; n < OPS; n = n + 1) begin : operation
      localparam integer AGE = {28'd0, OP_AGE[4*n +: 4]};
      localparam ISSUE_PHASE = OP_PHASE[4*n +: 4];
      localparam LAND_PHASE = OP_LAND_PHASE[4*n +: 4];
      localparam LANE = OP_LANE[3*n +: 3];
      localparam IS_REBUILD = n >= FORWARD_OPS;

      always @(posedge clk) begin
        if (reset) begin
          issue_hit[n] <= 1'b0;
        end else begin
          issue_hit[n] <= phase_next == ISSUE_PHASE[3:0] && valid_next[AGE] && rebuild_next[AGE] == IS_REBUILD;
        end
      end

      // Register the rule of a vectoring apart from its issue strobe, which already drives the operands
      if (OP_VECTOR[n] && !IS_REBUILD) begin : keep_strobe
        reg strobe;

        always @(posedge clk) begin
          if (reset) begin
            strobe <= 1'b0;
          end else begin
            strobe <= phase_next == ISSUE_PHASE[3:0] && valid_next[AGE] && !rebuild_next[AGE] && follow_next[AGE];
          end
        end

        assign keep_hit[n] = strobe;
      end else begin : no_keep
        assign keep_hit[n] = 1'b0;
      end

      assign land_hit[n] = phase == LAND_PHASE[3:0] && lane_valid[LANE] && lane_rebuild[LANE] == IS_REBUILD;
    end
  endgenerate

  // Elements, results and records of every age
  // A job moves one age on at each slot boundary. A result lands in the age that its job holds
  // when the result is ready, so a landing at the boundary goes to the next age.
  generate
    for (k = 0; k < AGES; k = k + 1) begin : age
      for (e = 0; e < ELEMENTS; e = e + 1) begin : slot
        localparam ENTRY = k * ELEMENTS + e;

        if (ELEMENT_HELD[ENTRY]) begin : held
          localparam COUNT = WRITER_COUNT[3*ENTRY +: 3];
          localparam SLOT_HERE = ELEMENT_SLOT[10*ENTRY +: 10];

          wire [COUNT:0]       hits;
          wire [20*COUNT+19:0] terms;
          wire [19:0]          shifted;
          reg  [19:0]          landed;
          reg  [19:0]          value;

          assign hits[0] = 1'b0;
          assign terms[19:0] = 20'd0;

          for (i = 0; i < COUNT; i = i + 1) begin : writer
            localparam integer OP = {25'd0, WRITER_OPS[7*(4*ENTRY+i) +: 7]};
            localparam LANE = OP_LANE[3*OP +: 3];

            assign hits[i+1] = land_hit[OP];
            if (OP_U[5*OP +: 5] == e) begin : through_u
              assign terms[20*(i+1) +: 20] = {20{land_hit[OP]}} & lane_u[20*LANE +: 20];
            end else begin : through_v
              assign terms[20*(i+1) +: 20] = {20{land_hit[OP]}} & lane_v[20*LANE +: 20];
            end
          end

          always @* begin
            landed = 20'd0;
            for (j = 0; j <= COUNT; j = j + 1) begin
              landed = landed | terms[20*j +: 20];
            end
          end

          if (k == 0) begin : first
            assign shifted = load_bus[20*e +: 20];
          end else begin : later
            assign shifted = element_bus[20*ELEMENT_SLOT[10*(ENTRY-ELEMENTS) +: 10] +: 20];
          end

          always @(posedge clk) begin
            if (|hits) begin
              value <= landed;
            end else if (boundary) begin
              value <= shifted;
            end
          end

          assign element_bus[20*SLOT_HERE +: 20] = value;
        end

        if (RESULT_HELD[ENTRY]) begin : final_value
          localparam COUNT = FINAL_COUNT[3*ENTRY +: 3];
          localparam SLOT_HERE = RESULT_SLOT[10*ENTRY +: 10];

          wire [COUNT:0]       hits;
          wire [14*COUNT+13:0] terms;
          reg  [13:0]          landed;
          reg  [13:0]          result;

          assign hits[0] = 1'b0;
          assign terms[13:0] = 14'd0;

          for (i = 0; i < COUNT; i = i + 1) begin : writer
            localparam integer OP = {25'd0, FINAL_OPS[7*(4*ENTRY+i) +: 7]};
            localparam LANE = OP_LANE[3*OP +: 3];

            assign hits[i+1] = land_hit[OP];
            if (OP_U[5*OP +: 5] == e) begin : through_u
              assign terms[14*(i+1) +: 14] = {14{land_hit[OP]}} & lane_u_rounded[14*LANE +: 14];
            end else begin : through_v
              assign terms[14*(i+1) +: 14] = {14{land_hit[OP]}} & lane_v_rounded[14*ROUNDED_V_SLOT[3*LANE +: 3] +: 14];
            end
          end

          always @* begin
            landed = 14'd0;
            for (j = 0; j <= COUNT; j = j + 1) begin
              landed = landed | terms[14*j +: 14];
            end
          end

          if (RESULT_FIRST[ENTRY]) begin : first
            always @(posedge clk) begin
              if (|hits) begin
                result <= landed;
              end
            end
          end else begin : later
            always @(posedge clk) begin
              if (|hits) begin
                result <= landed;
              end else if (boundary) begin
                result <= result_bus[14*RESULT_SLOT[10*(ENTRY-ELEMENTS) +: 10] +: 14];
              end
            end
          end

          assign result_bus[14*SLOT_HERE +: 14] = result;
        end
      end

      // Carry an update's stored records to the age of each vectoring
      // They move through the record registers that a rebuild reads, and through registers of their
      // own where there are none.
      for (a = 0; a < ANGLES; a = a + 1) begin : angle
        localparam ENTRY = k * ANGLES + a;
        localparam PREVIOUS = (k == 0) ? ENTRY : ENTRY - ANGLES;
        localparam COUNT = RECORDER_COUNT[2*ENTRY +: 2];
        localparam STORED = k <= vector_age(a);

        if (RECORD_HELD[ENTRY]) begin : held
          wire [COUNT:0]       hits;
          wire [11*COUNT+10:0] terms;
          reg  [10:0]          landed;
          reg  [10:0]          record;

          assign hits[0] = 1'b0;
          assign terms[10:0] = 11'd0;

          for (i = 0; i < COUNT; i = i + 1) begin : writer
            localparam integer OP = {25'd0, RECORDER_OPS[7*(2*ENTRY+i) +: 7]};
            localparam LANE = OP_LANE[3*OP +: 3];

            assign hits[i+1] = land_hit[OP];
            assign terms[11*(i+1) +: 11] = {11{land_hit[OP]}} & lane_record[11*LANE +: 11];
          end

          always @* begin
            landed = 11'd0;
            for (j = 0; j <= COUNT; j = j + 1) begin
              landed = landed | terms[11*j +: 11];
            end
          end

          if (k == 0) begin : first
            always @(posedge clk) begin
              if (|hits) begin
                record <= landed;
              end else if (boundary) begin
                record <= buffer_kind == REBUILD ? buffer_data[192 + 11*a +: 11] : buffer_records[11*a +: 11];
              end
            end
          end else if (RECORD_HELD[PREVIOUS]) begin : later
            always @(posedge clk) begin
              if (|hits) begin
                record <= landed;
              end else if (boundary) begin
                record <= record_bus[11*RECORD_SLOT[8*PREVIOUS +: 8] +: 11];
              end
            end
          end else if (STORED) begin : landing_stored
            always @(posedge clk) begin
              if (|hits) begin
                record <= landed;
              end else if (boundary) begin
                record <= stored_bus[11*stored_slot(PREVIOUS) +: 11];
              end
            end
          end else begin : landing
            always @(posedge clk) begin
              if (|hits) begin
                record <= landed;
              end
            end
          end

          assign record_bus[11*RECORD_SLOT[8*ENTRY +: 8] +: 11] = record;
        end

        if (stored_only(ENTRY)) begin : stored_held
          reg [10:0] stored;

          if (k == 0) begin : first
            always @(posedge clk) begin
              if (boundary) begin
                stored <= buffer_records[11*a +: 11];
              end
            end
          end else if (RECORD_HELD[PREVIOUS]) begin : from_record
            always @(posedge clk) begin
              if (boundary) begin
                stored <= record_bus[11*RECORD_SLOT[8*PREVIOUS +: 8] +: 11];
              end
            end
          end else begin : from_stored
            always @(posedge clk) begin
              if (boundary) begin
                stored <= stored_bus[11*stored_slot(PREVIOUS) +: 11];
              end
            end
          end

          assign stored_bus[11*stored_slot(ENTRY) +: 11] = stored;
        end
      end
    end
  endgenerate

  // Directions one stage ahead in every lane, for operations that follow them
  wire [10*LANES-1:0] lane_directions;
  wire [LANES-1:0]    lane_quadrants;

  // CORDIC lanes and their operand selection
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      localparam COUNT = LANE_COUNT[8*l +: 8];

      wire [COUNT-1:0]    takes;
      wire [COUNT-1:0]    vector_takes;
      wire [COUNT-1:0]    inverse_takes;
      wire [COUNT-1:0]    rebuild_takes;
      wire [COUNT-1:0]    follow_takes;
      wire [COUNT-1:0]    keep_takes;
      wire [COUNT-1:0]    bound_takes;
      wire [COUNT-1:0]    u_near_terms;
      wire [COUNT-1:0]    v_near_terms;
      wire [3*COUNT-1:0]  leader_terms;
      wire [11*COUNT-1:0] record_terms;
      wire [20*COUNT-1:0] u_terms;
      wire [20*COUNT-1:0] v_terms;
      reg  [10:0]         record;
      reg  [2:0]          leader;
      reg  [19:0]         u;
      reg  [19:0]         v;

      for (i = 0; i < COUNT; i = i + 1) begin : candidate
        localparam integer OP = {25'd0, LANE_OPS[7*(LANE_WIDTH*l+i) +: 7]};
        localparam integer AGE = {28'd0, OP_AGE[4*OP +: 4]};
        localparam U_SLOT = OP_U_SLOT[10*OP +: 10];
        localparam V_SLOT = OP_V_SLOT[10*OP +: 10];
        localparam RECORD = AGE * ANGLES + {28'd0, OP_ANGLE[4*OP +: 4]};

        assign takes[i] = issue_hit[OP];
        assign vector_takes[i] = issue_hit[OP] && OP_VECTOR[OP];
        assign inverse_takes[i] = issue_hit[OP] && OP_INVERSE[OP];
        assign rebuild_takes[i] = issue_hit[OP] && OP >= FORWARD_OPS;
        assign follow_takes[i] = issue_hit[OP] && OP_FOLLOW[OP];
        assign leader_terms[3*i +: 3] = {3{issue_hit[OP]}} & OP_LEADER[3*OP +: 3];

        // Give a vectoring its stored record, and the rule when its update follows the stored records
        // The window tests run on the element registers beside the operand multiplexers, so that they
        // add no depth ahead of the first micro-rotation. The vectoring that gives a diagonal element,
        // the last of its column, also needs 256 in the other coordinate.
        if (OP_VECTOR[OP] && OP < FORWARD_OPS) begin : vector_keep
          localparam BOUND = DIAGONAL_ANGLES[OP_ANGLE[4*OP +: 4]];

          assign keep_takes[i] = keep_hit[OP];
          assign bound_takes[i] = keep_hit[OP] && BOUND;
          assign u_near_terms[i] = keep_hit[OP] && near_window(element_bus[20*U_SLOT +: 20]) &&
                                   (!BOUND || at_least(element_bus[20*V_SLOT +: 20]));
          assign v_near_terms[i] = keep_hit[OP] && near_window(element_bus[20*V_SLOT +: 20]) &&
                                   (!BOUND || at_least(element_bus[20*U_SLOT +: 20]));
        end else begin : no_keep
          assign keep_takes[i] = 1'b0;
          assign bound_takes[i] = 1'b0;
          assign u_near_terms[i] = 1'b0;
          assign v_near_terms[i] = 1'b0;
        end

        if (OP_VECTOR[OP] && RECORD_HELD[RECORD]) begin : vector_record
          assign record_terms[11*i +: 11] = {11{keep_hit[OP]}} & record_bus[11*RECORD_SLOT[8*RECORD +: 8] +: 11];
        end else if (OP_VECTOR[OP]) begin : vector_stored
          assign record_terms[11*i +: 11] = {11{keep_hit[OP]}} & stored_bus[11*stored_slot(RECORD) +: 11];
        end else if (OP_FOLLOW[OP]) begin : no_record
          assign record_terms[11*i +: 11] = 11'd0;
        end else begin : read_record
          assign record_terms[11*i +: 11] = {11{issue_hit[OP]}} & record_bus[11*RECORD_SLOT[8*RECORD +: 8] +: 11];
        end
        assign u_terms[20*i +: 20] = {20{issue_hit[OP]}} & element_bus[20*U_SLOT +: 20];
        assign v_terms[20*i +: 20] = {20{issue_hit[OP]}} & element_bus[20*V_SLOT +: 20];
      end

      always @* begin
        record = 11'd0;
        leader = 3'd0;
        u = 20'd0;
        v = 20'd0;
        for (j = 0; j < COUNT; j = j + 1) begin
          record = record | record_terms[11*j +: 11];
          leader = leader | leader_terms[3*j +: 3];
          u = u | u_terms[20*j +: 20];
          v = v | v_terms[20*j +: 20];
        end
      end

      mdet_qr_lane #(.LANES(LANES)) cordic (
        .clk              (clk),
        .reset            (reset),
        .issue_valid      (|takes),
        .issue_rebuild    (|rebuild_takes),
        .vectoring        (|vector_takes),
        .inverse          (|inverse_takes),
        .follow           (|follow_takes),
        .keep_record      (|keep_takes),
        .bound_record     (|bound_takes),
        .u_near           (|u_near_terms),
        .v_near           (|v_near_terms),
        .leader           (leader),
        .record_in        (record),
        .u_in             (u),
        .v_in             (v),
        .lane_directions  (lane_directions),
        .lane_quadrants   (lane_quadrants),
        .ahead_directions (lane_directions[10*l +: 10]),
        .ahead_quadrant   (lane_quadrants[l]),
        .result_valid     (lane_valid[l]),
        .result_rebuild   (lane_rebuild[l]),
        .record_out       (lane_record[11*l +: 11]),
        .u_out            (lane_u[20*l +: 20]),
        .v_out            (lane_v[20*l +: 20]),
        .u_final          (lane_u_final[20*l +: 20]),
        .v_final          (lane_v_final[20*l +: 20])
      );

      // Round results to 12 bits for R and to 14 bits, two of them fraction, for the rebuilt channel
      wire signed [15:0] u_scaled;

      assign u_scaled = lane_rebuild[l] ? lane_u_final[20*l+4 +: 16] : {{2{lane_u_final[20*l+19]}}, lane_u_final[20*l+6 +: 14]};
      assign lane_u_rounded[14*l +: 14] = lane_rebuild[l] ? saturate_channel(u_scaled) : saturate_r(u_scaled);

      if (LANE_ROUNDS_V[l]) begin : round_v
        wire signed [15:0] v_scaled;

        assign v_scaled = lane_rebuild[l] ? lane_v_final[20*l+4 +: 16] : {{2{lane_v_final[20*l+19]}}, lane_v_final[20*l+6 +: 14]};
        assign lane_v_rounded[14*ROUNDED_V_SLOT[3*l +: 3] +: 14] = lane_rebuild[l] ? saturate_channel(v_scaled) :
                                                                                       saturate_r(v_scaled);
      end
    end
  endgenerate

  // Word of a finished channel
  wire [383:0] forward_word;

  generate
    for (k = 0; k < 4; k = k + 1) begin : word_diagonal
      assign forward_word[12*k +: 12] = result_bus[14*RESULT_SLOT[10*(FORWARD_AGE*ELEMENTS + element(k, k, 0)) +: 10] +: 12];
    end

    for (i = 0; i < 6; i = i + 1) begin : word_upper
      localparam ROW = (i < 3) ? 0 : (i < 5) ? 1 : 2;
      localparam COLUMN = (i < 3) ? i + 1 : (i < 5) ? i - 1 : 3;

      assign forward_word[48 + 24*i +: 12] = result_bus[14*RESULT_SLOT[10*(FORWARD_AGE*ELEMENTS + element(ROW, COLUMN, 0)) +: 10] +: 12];
      assign forward_word[60 + 24*i +: 12] = result_bus[14*RESULT_SLOT[10*(FORWARD_AGE*ELEMENTS + element(ROW, COLUMN, 1)) +: 10] +: 12];
    end

    for (a = 0; a < ANGLES; a = a + 1) begin : word_angle
      assign forward_word[192 + 11*a +: 11] = record_bus[11*RECORD_SLOT[8*(FORWARD_AGE*ANGLES + a) +: 8] +: 11];
    end
  endgenerate

  assign forward_word[372:368] = job_order[FORWARD_AGE];
  assign forward_word[383:373] = 11'd0;

  // Store write port
  // The word is offered straight from its age until the job moves on, at least two cycles. The
  // store refuses a QR write only in a cycle with a data read to the same bank, and data reads
  // come at least a slot apart, so the write always lands in time. An update without a correction
  // finishes there without a write and leaves the stored word as it was.
  reg  written;
  wire write_due = job_valid[FORWARD_AGE] && !job_rebuild[FORWARD_AGE] && phase >= FORWARD_PHASE[3:0] && !written;
  wire write_done = write_due && (write_ready || job_keep[FORWARD_AGE]);

  always @(posedge clk) begin
    if (reset || boundary) begin
      written <= 1'b0;
    end else if (write_done) begin
      written <= 1'b1;
    end
  end

  always @* begin
    write_valid = write_due && !job_keep[FORWARD_AGE];
    write_index = job_index[FORWARD_AGE];
    write_word = forward_word;
    write_tracker = job_tracker[FORWARD_AGE];
  end

  assign update_written = write_done && write_tracker;

  // Rebuilt channel in stream order
  wire [7:0] rebuilt_order;

  mdet_order_decode rebuilt_decode (
    .code   (job_order[REBUILD_AGE]),
    .stream (rebuilt_order)
  );
  assign rebuilt_valid = job_valid[REBUILD_AGE] && job_rebuild[REBUILD_AGE] && phase == REBUILD_PHASE[3:0];

  wire [111:0] rebuilt_column [0:3];

  generate
    for (k = 0; k < 4; k = k + 1) begin : rebuilt_sorted
      for (i = 0; i < 4; i = i + 1) begin : row
        assign rebuilt_column[k][28*i +: 14] = result_bus[14*RESULT_SLOT[10*(REBUILD_AGE*ELEMENTS + element(i, k, 0)) +: 10] +: 14];
        assign rebuilt_column[k][28*i+14 +: 14] = result_bus[14*RESULT_SLOT[10*(REBUILD_AGE*ELEMENTS + element(i, k, 1)) +: 10] +: 14];
      end
    end
  endgenerate

  // Undo the column order
  integer stream;
  integer column;

  always @* begin
    rebuilt_h = 448'd0;
    for (stream = 0; stream < 4; stream = stream + 1) begin
      for (column = 0; column < 4; column = column + 1) begin
        if (rebuilt_order[2*column +: 2] == stream[1:0]) begin
          rebuilt_h[112*stream +: 112] = rebuilt_column[column];
        end
      end
    end
  end

  // Pending training channels
  reg training_in_flight;

  always @* begin
    training_in_flight = buffer_valid && buffer_kind == TRAINING;
    for (j = 0; j < AGES; j = j + 1) begin
      if (job_valid[j] && !job_rebuild[j] && !job_tracker[j]) begin
        training_in_flight = 1'b1;
      end
    end
    if (write_valid && !write_tracker) begin
      training_in_flight = 1'b1;
    end
  end

  assign train_pending = training_in_flight;

endmodule
