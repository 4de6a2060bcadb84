// Replay rotator

module mdet_rotator (
  input  wire         clk,
  input  wire         reset,
  input  wire         word_valid,
  input  wire [175:0] word_angles,
  input  wire         start,
  input  wire [95:0]  start_y,
  output wire         slot_free,
  output wire         finish,
  output wire [95:0]  z
);

  // Slot contents per level; lane l works on slots 2l and 2l+1.
  //   level  slots 0-7                  lane angles
  //   1      R2 I2 R3 I3 R1 I1 R0 I0    a2  a3  a1  a0
  //   2      I0 I1 I2 I3 R2 R3 R0 R1    a4  a5  a5  a4
  //   3      R1 I1 R3 I3 I0 I2 R0 R2    a7  a9  a6  a6
  //   4      R2 I2 I1 I3 R1 R3 R0 I0    a8  a10 a10 -
  //   5      I1 I2 R3 I3 R1 R2 R0 I0    a11 a13 a11 -
  //   6      R3 I3 R2 I2 R1 I1 R0 I0    -   a12 -   -
  //   7      R2 R3 I2 I3 R1 I1 R0 I0    a14 a14 -   -
  //   8      I2 R2 R3 I3 R1 I1 R0 I0    -   a15 -   -
  // Rn and In are the real and imaginary parts of row n of Y. A lane marked - passes its slots
  // through unchanged. The level registers count from 0 for level 1.

  // Lane activity, bit 8 * lane + level
  localparam [31:0] ACTIVE = 32'b00000111_00011111_11111111_01011111;

  // Hold each angle as long as its level needs it. A word comes at least 12 cycles after the one
  // before and starts at most 2 cycles late, so angles 0 to 7 and 9 (levels 1 to 3) last in one
  // register, angles 8 and 10 to 13 (levels 4 to 6) in two and angles 14 and 15 in three.
  reg          middle_write;
  reg          middle_start;
  reg  [1:0]   late_write;
  reg  [1:0]   late_start;
  reg  [98:0]  early_angles;
  reg  [109:0] middle_angles;
  reg  [65:0]  late_angles;
  wire [54:0]  middle_stored [0:1];
  wire [21:0]  late_stored [0:2];

  always @(posedge clk) begin
    if (reset) begin
      middle_write <= 1'b0;
      middle_start <= 1'b0;
      late_write <= 2'd0;
      late_start <= 2'd0;
    end else begin
      if (word_valid) begin
        middle_write <= ~middle_write;
        late_write <= (late_write == 2'd2) ? 2'd0 : late_write + 2'd1;
      end
      if (start) begin
        middle_start <= ~middle_start;
        late_start <= (late_start == 2'd2) ? 2'd0 : late_start + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (word_valid) begin
      early_angles <= {word_angles[11*9 +: 11], word_angles[0 +: 88]};
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : middle_entries
      always @(posedge clk) begin
        if (word_valid && middle_write == entry) begin
          middle_angles[55*entry +: 55] <= {word_angles[11*10 +: 44], word_angles[11*8 +: 11]};
        end
      end

      assign middle_stored[entry] = middle_angles[55*entry +: 55];
    end

    for (entry = 0; entry < 3; entry = entry + 1) begin : late_entries
      always @(posedge clk) begin
        if (word_valid && late_write == entry) begin
          late_angles[22*entry +: 22] <= word_angles[11*14 +: 22];
        end
      end

      assign late_stored[entry] = late_angles[22*entry +: 22];
    end
  endgenerate

  // Stage registers: busy, level, angle slot, values and directions
  reg          entry_busy;
  reg          first_busy;
  reg          second_busy;
  reg          third_busy;
  reg  [2:0]   entry_level;
  reg  [2:0]   first_level;
  reg  [2:0]   second_level;
  reg  [2:0]   third_level;
  reg  [2:0]   entry_slot;
  reg  [2:0]   first_slot;
  reg  [2:0]   second_slot;
  reg  [2:0]   third_slot;
  reg  [143:0] entry_value;
  reg  [159:0] first_value;
  reg  [159:0] second_value;
  reg  [159:0] third_value;
  reg  [35:0]  entry_angle;
  reg  [15:0]  entry_negate;
  reg  [27:0]  first_direction;
  reg  [15:0]  second_direction;
  reg  [3:0]   third_direction;

  wire [159:0] first_result;
  wire [159:0] second_result;
  wire [159:0] third_result;
  wire [143:0] fourth_result;

  genvar lane;
  genvar triple;
  genvar part;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
      wire               first_active;
      wire               second_active;
      wire               third_active;
      wire               fourth_active;
      wire signed [19:0] u_in;
      wire signed [19:0] v_in;
      wire [3:0]         negate;
      wire signed [19:0] u_zero;
      wire signed [19:0] v_zero;

      assign first_active = ACTIVE[8*lane + entry_level];
      assign second_active = ACTIVE[8*lane + first_level];
      assign third_active = ACTIVE[8*lane + second_level];
      assign fourth_active = ACTIVE[8*lane + third_level];

      // Stage 1: quadrant and micro-rotation 0 in one sum
      assign u_in = {{2{entry_value[36*lane+17]}}, entry_value[36*lane +: 18]};
      assign v_in = {{2{entry_value[36*lane+35]}}, entry_value[36*lane+18 +: 18]};
      assign negate = entry_negate[4*lane +: 4];
      assign u_zero = (u_in ^ {20{negate[0]}}) + (v_in ^ {20{negate[1]}})
                    + {18'd0, negate[0] & negate[1], negate[0] ^ negate[1]};
      assign v_zero = (v_in ^ {20{negate[2]}}) + (u_in ^ {20{negate[3]}})
                    + {18'd0, negate[2] & negate[3], negate[2] ^ negate[3]};

      // Run micro-rotations 1 and 2 as one sum. The shift of an exact sum is the sum of the shifts
      // plus the carry of the bits shifted out, so the second step expands over the first.
      wire               same;
      wire [1:0]         v_correction;
      wire [1:0]         u_correction;
      // Only the carries of the low sums are used.
      /* verilator lint_off UNUSEDSIGNAL */
      wire [2:0]         v_low_sum;
      wire [2:0]         u_low_sum;
      /* verilator lint_on UNUSEDSIGNAL */
      wire signed [19:0] u_shift_one;
      wire signed [19:0] u_shift_two;
      wire signed [19:0] u_shift_three;
      wire signed [19:0] v_shift_one;
      wire signed [19:0] v_shift_two;
      wire signed [19:0] v_shift_three;
      wire [19:0]        u_one;
      wire [19:0]        u_two;
      wire [19:0]        u_three;
      wire [19:0]        v_one;
      wire [19:0]        v_two;
      wire [19:0]        v_three;
      wire [3:0]         u_constant;
      wire [3:0]         v_constant;
      wire [19:0]        u_first;
      wire [19:0]        v_first;

      assign same = entry_angle[9*lane] ~^ entry_angle[9*lane+1];
      assign u_shift_one = u_zero >>> 1;
      assign u_shift_two = u_zero >>> 2;
      assign u_shift_three = u_zero >>> 3;
      assign v_shift_one = v_zero >>> 1;
      assign v_shift_two = v_zero >>> 2;
      assign v_shift_three = v_zero >>> 3;
      assign u_one = v_shift_one ^ {20{~entry_angle[9*lane]}};
      assign u_two = v_shift_two ^ {20{~entry_angle[9*lane+1]}};
      assign u_three = u_shift_three ^ {20{same}};
      assign v_one = u_shift_one ^ {20{entry_angle[9*lane]}};
      assign v_two = u_shift_two ^ {20{entry_angle[9*lane+1]}};
      assign v_three = v_shift_three ^ {20{same}};

      // Correct the carry of the bits that the second shift drops, as -1, 0 or +1
      assign v_low_sum = {1'b0, v_zero[1:0]} + {1'b0, u_zero[2:1]};
      assign u_low_sum = {1'b0, u_zero[1:0]} + {1'b0, v_zero[2:1]};
      assign v_correction = entry_angle[9*lane] ? {2{v_zero[1:0] < u_zero[2:1]}} : {1'b0, v_low_sum[2]};
      assign u_correction = entry_angle[9*lane] ? {1'b0, u_low_sum[2]} : {2{u_zero[1:0] < v_zero[2:1]}};
      assign u_constant = {3'd0, ~entry_angle[9*lane]} + {3'd0, ~entry_angle[9*lane+1]} + {3'd0, same}
                        + (entry_angle[9*lane+1] ? {{2{v_correction[1]}}, v_correction}
                                                 : -{{2{v_correction[1]}}, v_correction});
      assign v_constant = {3'd0, entry_angle[9*lane]} + {3'd0, entry_angle[9*lane+1]} + {3'd0, same}
                        + (entry_angle[9*lane+1] ? -{{2{u_correction[1]}}, u_correction}
                                                 : {{2{u_correction[1]}}, u_correction});
      assign u_first = u_zero + u_one + u_two + u_three + {{16{u_constant[3]}}, u_constant};
      assign v_first = v_zero + v_one + v_two + v_three + {{16{v_constant[3]}}, v_constant};

      assign first_result[40*lane +: 20]    = first_active ? u_first : u_in;
      assign first_result[40*lane+20 +: 20] = first_active ? v_first : v_in;

      // Stages 2 and 3: micro-rotations 3-5 and 6-8, each three as one sum
      wire [39:0] triple_u_in;
      wire [39:0] triple_v_in;
      wire [5:0]  triple_direction;
      wire [39:0] triple_u_out;
      wire [39:0] triple_v_out;

      assign triple_u_in = {second_value[40*lane +: 20], first_value[40*lane +: 20]};
      assign triple_v_in = {second_value[40*lane+20 +: 20], first_value[40*lane+20 +: 20]};
      assign triple_direction = {second_direction[4*lane +: 3], first_direction[7*lane +: 3]};

      for (triple = 0; triple < 2; triple = triple + 1) begin : triples
        // Shifts of the three micro-rotations: i, i + 1 and i + 2
        localparam SHIFT = (triple == 0) ? 3 : 6;
        localparam LOW = SHIFT + 2;

        wire signed [19:0] u;
        wire signed [19:0] v;
        wire               first_bit;
        wire               second_bit;
        wire               third_bit;
        wire               same_pair;
        wire [SHIFT+1:0]   v_pair_low;
        wire [SHIFT+1:0]   u_pair_low;
        wire [1:0]         v_pair_correction;
        wire [1:0]         u_pair_correction;
        wire signed [3:0]  u_pair_constant;
        wire signed [3:0]  v_pair_constant;
        wire signed [19:0] u_shift_first;
        wire signed [19:0] u_shift_second;
        wire signed [19:0] u_shift_cross;
        wire signed [19:0] v_shift_first;
        wire signed [19:0] v_shift_second;
        wire signed [19:0] v_shift_cross;
        wire signed [19:0] u_term [0:3];
        wire signed [19:0] v_term [0:3];
        wire signed [19:0] u_late [0:3];
        wire signed [19:0] v_late [0:3];
        // Only the carries of the low sums are used.
        /* verilator lint_off UNUSEDSIGNAL */
        wire signed [LOW+3:0] u_low_total;
        wire signed [LOW+3:0] v_low_total;
        /* verilator lint_on UNUSEDSIGNAL */
        wire signed [3:0]  u_carry;
        wire signed [3:0]  v_carry;
        wire signed [4:0]  u_total_constant;
        wire signed [4:0]  v_total_constant;

        assign u = triple_u_in[20*triple +: 20];
        assign v = triple_v_in[20*triple +: 20];
        assign first_bit = triple_direction[3*triple];
        assign second_bit = triple_direction[3*triple+1];
        assign third_bit = triple_direction[3*triple+2];
        assign same_pair = first_bit ~^ second_bit;

        // Write the first two micro-rotations as four terms and a constant
        assign v_pair_low = {1'b0, v[SHIFT:0]} + {1'b0, u[2*SHIFT:SHIFT]};
        assign u_pair_low = {1'b0, u[SHIFT:0]} + {1'b0, v[2*SHIFT:SHIFT]};
        assign v_pair_correction = first_bit ? {2{v[SHIFT:0] < u[2*SHIFT:SHIFT]}} : {1'b0, v_pair_low[SHIFT+1]};
        assign u_pair_correction = first_bit ? {1'b0, u_pair_low[SHIFT+1]} : {2{u[SHIFT:0] < v[2*SHIFT:SHIFT]}};
        assign u_pair_constant = {3'd0, ~first_bit} + {3'd0, ~second_bit} + {3'd0, same_pair}
                               + (second_bit ? {{2{v_pair_correction[1]}}, v_pair_correction}
                                             : -{{2{v_pair_correction[1]}}, v_pair_correction});
        assign v_pair_constant = {3'd0, first_bit} + {3'd0, second_bit} + {3'd0, same_pair}
                               + (second_bit ? -{{2{u_pair_correction[1]}}, u_pair_correction}
                                             : {{2{u_pair_correction[1]}}, u_pair_correction});

        assign u_shift_first = u >>> SHIFT;
        assign u_shift_second = u >>> (SHIFT + 1);
        assign u_shift_cross = u >>> (2*SHIFT + 1);
        assign v_shift_first = v >>> SHIFT;
        assign v_shift_second = v >>> (SHIFT + 1);
        assign v_shift_cross = v >>> (2*SHIFT + 1);
        assign u_term[0] = u;
        assign u_term[1] = v_shift_first ^ {20{~first_bit}};
        assign u_term[2] = v_shift_second ^ {20{~second_bit}};
        assign u_term[3] = u_shift_cross ^ {20{same_pair}};
        assign v_term[0] = v;
        assign v_term[1] = u_shift_first ^ {20{first_bit}};
        assign v_term[2] = u_shift_second ^ {20{second_bit}};
        assign v_term[3] = v_shift_cross ^ {20{same_pair}};

        // Shift the terms for the third micro-rotation; the bits they drop add their carry
        genvar term;
        for (term = 0; term < 4; term = term + 1) begin : terms
          wire signed [19:0] u_shifted;
          wire signed [19:0] v_shifted;

          assign u_shifted = u_term[term] >>> LOW;
          assign v_shifted = v_term[term] >>> LOW;
          assign u_late[term] = u_shifted ^ {20{third_bit}};
          assign v_late[term] = v_shifted ^ {20{~third_bit}};
        end

        assign u_low_total = {4'd0, u_term[0][LOW-1:0]} + {4'd0, u_term[1][LOW-1:0]}
                           + {4'd0, u_term[2][LOW-1:0]} + {4'd0, u_term[3][LOW-1:0]}
                           + {{LOW{u_pair_constant[3]}}, u_pair_constant};
        assign v_low_total = {4'd0, v_term[0][LOW-1:0]} + {4'd0, v_term[1][LOW-1:0]}
                           + {4'd0, v_term[2][LOW-1:0]} + {4'd0, v_term[3][LOW-1:0]}
                           + {{LOW{v_pair_constant[3]}}, v_pair_constant};
        assign u_carry = u_low_total[LOW+3:LOW];
        assign v_carry = v_low_total[LOW+3:LOW];

        // Negate the late terms as ones' complement plus one, with the carry's sign
        assign u_total_constant = {u_pair_constant[3], u_pair_constant}
                                + (third_bit ? {v_carry[3], v_carry} : 5'd4 - {v_carry[3], v_carry});
        assign v_total_constant = {v_pair_constant[3], v_pair_constant}
                                + (third_bit ? 5'd4 - {u_carry[3], u_carry} : {u_carry[3], u_carry});

        assign triple_u_out[20*triple +: 20] = u_term[0] + u_term[1] + u_term[2] + u_term[3]
                                             + v_late[0] + v_late[1] + v_late[2] + v_late[3]
                                             + {{15{u_total_constant[4]}}, u_total_constant};
        assign triple_v_out[20*triple +: 20] = v_term[0] + v_term[1] + v_term[2] + v_term[3]
                                             + u_late[0] + u_late[1] + u_late[2] + u_late[3]
                                             + {{15{v_total_constant[4]}}, v_total_constant};
      end

      assign second_result[40*lane +: 20]    = second_active ? triple_u_out[19:0] : first_value[40*lane +: 20];
      assign second_result[40*lane+20 +: 20] = second_active ? triple_v_out[19:0] : first_value[40*lane+20 +: 20];
      assign third_result[40*lane +: 20]     = third_active ? triple_u_out[39:20] : second_value[40*lane +: 20];
      assign third_result[40*lane+20 +: 20]  = third_active ? triple_v_out[39:20] : second_value[40*lane+20 +: 20];

      // Stage 4: micro-rotation 9 inside the gain; each shift of the gain takes the shifts of
      // both terms and the carry of the bits they drop
      wire [39:0] gain_base;
      wire [39:0] gain_other;
      wire [1:0]  gain_negate;
      wire [35:0] gain_out;

      assign gain_base = {third_value[40*lane+20 +: 20], third_value[40*lane +: 20]};
      assign gain_other = {third_value[40*lane +: 20], third_value[40*lane+20 +: 20]};
      assign gain_negate = {third_direction[lane], ~third_direction[lane]};

      for (part = 0; part < 2; part = part + 1) begin : gains
        wire signed [20:0] base;
        wire signed [20:0] other;
        wire               negate_other;
        wire signed [20:0] other_shifted;
        wire signed [20:0] term;
        wire signed [20:0] base_one;
        wire signed [20:0] base_three;
        wire signed [20:0] base_six;
        wire signed [20:0] base_nine;
        wire signed [20:0] term_one;
        wire signed [20:0] term_three;
        wire signed [20:0] term_six;
        wire signed [20:0] term_nine;
        // Only the carries of the low sums are used.
        /* verilator lint_off UNUSEDSIGNAL */
        wire [1:0]         carry_one;
        wire [3:0]         carry_three;
        wire [6:0]         carry_six;
        wire [9:0]         carry_nine;
        /* verilator lint_on UNUSEDSIGNAL */
        wire [2:0]         carry_constant;
        wire signed [20:0] scaled;

        assign base = {gain_base[20*part+19], gain_base[20*part +: 20]};
        assign other = {gain_other[20*part+19], gain_other[20*part +: 20]};
        assign negate_other = gain_negate[part];
        assign other_shifted = other >>> 9;
        assign term = other_shifted ^ {21{negate_other}};
        assign base_one = base >>> 1;
        assign base_three = base >>> 3;
        assign base_six = base >>> 6;
        assign base_nine = base >>> 9;
        assign term_one = term >>> 1;
        assign term_three = term >>> 3;
        assign term_six = term >>> 6;
        assign term_nine = term >>> 9;

        assign carry_one = {1'b0, base[0]} + {1'b0, term[0]} + {1'b0, negate_other};
        assign carry_three = {1'b0, base[2:0]} + {1'b0, term[2:0]} + {3'd0, negate_other};
        assign carry_six = {1'b0, base[5:0]} + {1'b0, term[5:0]} + {6'd0, negate_other};
        assign carry_nine = {1'b0, base[8:0]} + {1'b0, term[8:0]} + {9'd0, negate_other};
        assign carry_constant = {2'd0, carry_one[1]} + {2'd0, carry_three[3]} + 3'd4
                              - {2'd0, carry_six[6]} - {2'd0, carry_nine[9]};

        assign scaled = base_one + term_one + base_three + term_three
                      + ~base_six + ~term_six + ~base_nine + ~term_nine
                      + {18'd0, carry_constant};

        assign gain_out[18*part +: 18] = (scaled > 21'sd131071) ? 18'h1FFFF :
                                         (scaled < -21'sd131072) ? 18'h20000 : scaled[17:0];
      end

      assign fourth_result[36*lane +: 18]    = fourth_active ? gain_out[17:0] : third_value[40*lane +: 18];
      assign fourth_result[36*lane+18 +: 18] = fourth_active ? gain_out[35:18] : third_value[40*lane+20 +: 18];
    end
  endgenerate

  // Move the slots into the next level's layout, case by the level just finished
  reg [143:0] next_value;

  always @(*) begin
    case (third_level)
      3'd0, 3'd2: next_value = {fourth_result[18*4 +: 18], fourth_result[18*6 +: 18],
                                fourth_result[18*2 +: 18], fourth_result[18*0 +: 18],
                                fourth_result[18*3 +: 18], fourth_result[18*1 +: 18],
                                fourth_result[18*5 +: 18], fourth_result[18*7 +: 18]};
      3'd1:       next_value = {fourth_result[18*4 +: 18], fourth_result[18*6 +: 18],
                                fourth_result[18*2 +: 18], fourth_result[18*0 +: 18],
                                fourth_result[18*3 +: 18], fourth_result[18*5 +: 18],
                                fourth_result[18*1 +: 18], fourth_result[18*7 +: 18]};
      3'd3:       next_value = {fourth_result[18*7 +: 18], fourth_result[18*6 +: 18],
                                fourth_result[18*0 +: 18], fourth_result[18*4 +: 18],
                                fourth_result[18*3 +: 18], fourth_result[18*5 +: 18],
                                fourth_result[18*1 +: 18], fourth_result[18*2 +: 18]};
      3'd4:       next_value = {fourth_result[18*7 +: 18], fourth_result[18*6 +: 18],
                                fourth_result[18*0 +: 18], fourth_result[18*4 +: 18],
                                fourth_result[18*1 +: 18], fourth_result[18*5 +: 18],
                                fourth_result[18*3 +: 18], fourth_result[18*2 +: 18]};
      3'd5:       next_value = {fourth_result[18*7 +: 18], fourth_result[18*6 +: 18],
                                fourth_result[18*5 +: 18], fourth_result[18*4 +: 18],
                                fourth_result[18*1 +: 18], fourth_result[18*3 +: 18],
                                fourth_result[18*0 +: 18], fourth_result[18*2 +: 18]};
      default:    next_value = {fourth_result[18*7 +: 18], fourth_result[18*6 +: 18],
                                fourth_result[18*5 +: 18], fourth_result[18*4 +: 18],
                                fourth_result[18*3 +: 18], fourth_result[18*1 +: 18],
                                fourth_result[18*0 +: 18], fourth_result[18*2 +: 18]};
    endcase
  end

  // Pick each lane's angle for the next level; a lane that rests takes any angle
  wire [98:44] early;
  wire [54:0] middle;
  wire [21:0] late;
  reg  [43:0] next_angle;

  assign early = early_angles[98:44];
  assign middle = middle_stored[third_slot[0]];
  assign late = late_stored[third_slot[2:1]];

  // Early: a0-a7 at 11 * a, a9 at 88. Middle: a8 at 0, a10-a13 at 11 * (a - 9). Late: a14, a15.
  always @(*) begin
    case (third_level)
      3'd0:    next_angle = {early[11*4 +: 11], early[11*5 +: 11], early[11*5 +: 11], early[11*4 +: 11]};
      3'd1:    next_angle = {early[11*6 +: 11], early[11*6 +: 11], early[88 +: 11], early[11*7 +: 11]};
      3'd2:    next_angle = {early[11*6 +: 11], middle[11*1 +: 11], middle[11*1 +: 11], middle[0 +: 11]};
      3'd3:    next_angle = {early[11*6 +: 11], middle[11*2 +: 11], middle[11*4 +: 11], middle[11*2 +: 11]};
      3'd4:    next_angle = {early[11*6 +: 11], middle[11*2 +: 11], middle[11*3 +: 11], middle[11*2 +: 11]};
      3'd5:    next_angle = {early[11*6 +: 11], middle[11*2 +: 11], late[0 +: 11], late[0 +: 11]};
      default: next_angle = {early[11*6 +: 11], middle[11*2 +: 11], late[11 +: 11], late[0 +: 11]};
    endcase
  end

  // Take level 1 angles from the word in its own cycle, else from the early register
  wire [43:0]  start_angles;
  wire [43:0]  first_angles;
  wire [43:0]  loop_angle;
  wire [35:0]  loop_direction;
  wire [15:0]  loop_negate;

  assign start_angles = word_valid ? word_angles[43:0] : early_angles[43:0];
  assign first_angles = {start_angles[11*0 +: 11], start_angles[11*1 +: 11],
                         start_angles[11*3 +: 11], start_angles[11*2 +: 11]};
  assign loop_angle = start ? first_angles : next_angle;

  // Decode the signs of micro-rotation 0 from quadrant q and direction d0: u, v for u; v, u for v
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : decode
      wire quadrant;
      wire direction;

      assign quadrant = loop_angle[11*lane+10];
      assign direction = loop_angle[11*lane];
      assign loop_direction[9*lane +: 9] = loop_angle[11*lane+1 +: 9];
      assign loop_negate[4*lane +: 4] = {quadrant ^ direction, quadrant, quadrant ^ ~direction, quadrant};
    end
  endgenerate

  // Advance the loop, or take a new vector into the slot that leaves stage 4
  always @(posedge clk) begin
    if (reset) begin
      entry_busy <= 1'b0;
      first_busy <= 1'b0;
      second_busy <= 1'b0;
      third_busy <= 1'b0;
    end else begin
      entry_busy <= start | (third_busy & (third_level != 3'd7));
      first_busy <= entry_busy;
      second_busy <= first_busy;
      third_busy <= second_busy;
    end
  end

  always @(posedge clk) begin
    first_level <= entry_level;
    second_level <= first_level;
    third_level <= second_level;
    first_slot <= entry_slot;
    second_slot <= first_slot;
    third_slot <= second_slot;
    first_value <= first_result;
    second_value <= second_result;
    third_value <= third_result;
    entry_angle <= loop_direction;
    entry_negate <= loop_negate;
  end

  // Pass each stage its directions: d3-d9, d6-d9, d9
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : directions
      always @(posedge clk) begin
        first_direction[7*lane +: 7] <= entry_angle[9*lane+2 +: 7];
        second_direction[4*lane +: 4] <= first_direction[7*lane+3 +: 4];
        third_direction[lane] <= second_direction[4*lane+3];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (start) begin
      entry_level <= 3'd0;
      entry_slot <= {late_start, middle_start};
      entry_value <= {{2{start_y[23]}}, start_y[23:12], 4'd0, {2{start_y[11]}}, start_y[11:0], 4'd0,
                      {2{start_y[47]}}, start_y[47:36], 4'd0, {2{start_y[35]}}, start_y[35:24], 4'd0,
                      {2{start_y[95]}}, start_y[95:84], 4'd0, {2{start_y[83]}}, start_y[83:72], 4'd0,
                      {2{start_y[71]}}, start_y[71:60], 4'd0, {2{start_y[59]}}, start_y[59:48], 4'd0};
    end else begin
      entry_level <= third_level + 3'd1;
      entry_slot <= third_slot;
      entry_value <= next_value;
    end
  end

  // Report the slot in stage 4
  assign slot_free = ~third_busy | (third_level == 3'd7);
  assign finish = third_busy & (third_level == 3'd7);

  // Round the last level's results, in the level 8 layout; only lane 1 rotates in level 8
  wire [111:0] last_value;

  assign last_value = {third_value[40*3+24 +: 14], third_value[40*3+4 +: 14],
                       third_value[40*2+24 +: 14], third_value[40*2+4 +: 14],
                       fourth_result[36*1+22 +: 14], fourth_result[36*1+4 +: 14],
                       third_value[40*0+24 +: 14], third_value[40*0+4 +: 14]};

  function [11:0] round_z;
    input [13:0] value;
    begin
      if (value[13:11] == 3'b000 || value[13:11] == 3'b111) begin
        round_z = value[11:0];
      end else begin
        round_z = value[13] ? 12'h800 : 12'h7FF;
      end
    end
  endfunction

  assign z = {round_z(last_value[14*3 +: 14]), round_z(last_value[14*2 +: 14]),
              round_z(last_value[14*0 +: 14]), round_z(last_value[14*1 +: 14]),
              round_z(last_value[14*5 +: 14]), round_z(last_value[14*4 +: 14]),
              round_z(last_value[14*7 +: 14]), round_z(last_value[14*6 +: 14])};

endmodule
