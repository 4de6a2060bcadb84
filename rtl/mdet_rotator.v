// Replay rotator

module mdet_rotator #(
  parameter CONTEXT_WIDTH = 1
) (
  input  wire                     clk,
  input  wire                     reset,
  input  wire                     start,
  input  wire [95:0]              start_y,
  input  wire [175:0]             start_angles,
  input  wire [CONTEXT_WIDTH-1:0] start_context,
  output wire                     slot_free,
  output wire                     pass_busy,
  output wire [2:0]               pass_level,
  output wire [CONTEXT_WIDTH-1:0] pass_context,
  output wire [95:0]              z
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
  // through unchanged. The layouts were chosen to keep the slot multiplexers small. The level
  // registers count from 0 for level 1.

  // Lane activity, bit 8 * lane + level
  localparam [31:0] ACTIVE = 32'b00000111_00011111_11111111_01011111;

  // Last rotation of a row in a lane's u or v slot, bit 8 * lane + level
  // These results take the rounding offset of z in the gain sum, since the rows pass unchanged from
  // there to level 8 and are cut to 12 bits without another adder.
  localparam [31:0] FINISH_U = 32'b00000100_00010100_11000000_01010000;
  localparam [31:0] FINISH_V = 32'b00000000_00000000_10000000_00000000;

  // Carried angles a4 to a15
  localparam CARRIED = 132;

  // Stage 1 inputs: slot values, lane angles, level
  reg                      entry_busy;
  reg  [2:0]               entry_level;
  reg  [17:0]              entry_value [0:7];
  reg  [8:0]               entry_angle [0:3];
  reg  [3:0]               entry_negate [0:3];
  reg  [CARRIED-1:0]       entry_angles;
  reg  [CONTEXT_WIDTH-1:0] entry_context;

  // Stage 2 inputs
  reg                      first_busy;
  reg  [2:0]               first_level;
  reg  [19:0]              first_value [0:7];
  reg  [6:0]               first_direction [0:3];
  reg  [CARRIED-1:0]       first_angles;
  reg  [CONTEXT_WIDTH-1:0] first_context;

  // Stage 3 inputs
  reg                      second_busy;
  reg  [2:0]               second_level;
  reg  [19:0]              second_value [0:7];
  reg  [3:0]               second_direction [0:3];
  reg  [CARRIED-1:0]       second_angles;
  reg  [CONTEXT_WIDTH-1:0] second_context;

  // Stage 4 inputs
  reg                      third_busy;
  reg  [2:0]               third_level;
  reg  [19:0]              third_value [0:7];
  reg                      third_direction [0:3];
  reg  [CARRIED-1:0]       third_angles;
  reg  [CONTEXT_WIDTH-1:0] third_context;

  wire [19:0]              first_result [0:7];
  wire [19:0]              second_result [0:7];
  wire [19:0]              third_result [0:7];
  wire [17:0]              fourth_result [0:7];
  reg  [17:0]              next_value [0:7];
  reg  [10:0]              next_angle [0:3];

  // Decode the signs of micro-rotation 0 from quadrant q and direction d0: u, v for u; v, u for v
  function [3:0] signs;
    input quadrant;
    input direction;
    begin
      signs = {quadrant ^ direction, quadrant, quadrant ^ ~direction, quadrant};
    end
  endfunction

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
      wire               first_active;
      wire               second_active;
      wire               third_active;
      wire               fourth_active;
      wire signed [19:0] u_in;
      wire signed [19:0] v_in;
      wire               negate_u_for_u;
      wire               negate_v_for_u;
      wire               negate_v_for_v;
      wire               negate_u_for_v;
      wire signed [19:0] u_zero;
      wire signed [19:0] v_zero;
      wire [1:0]         first_unused;
      wire [2:0]         second_unused;
      wire [2:0]         third_unused;
      wire               fourth_unused;
      wire signed [19:0] u_first;
      wire signed [19:0] v_first;
      wire signed [19:0] u_second;
      wire signed [19:0] v_second;
      wire signed [19:0] u_third;
      wire signed [19:0] v_third;
      wire signed [19:0] u_fourth;
      wire signed [19:0] v_fourth;
      wire signed [17:0] u_gain;
      wire signed [17:0] v_gain;

      assign first_active = ACTIVE[8*lane + entry_level];
      assign second_active = ACTIVE[8*lane + first_level];
      assign third_active = ACTIVE[8*lane + second_level];
      assign fourth_active = ACTIVE[8*lane + third_level];

      // Stage 1: quadrant and micro-rotations 0 to 2
      assign u_in = {{2{entry_value[2*lane][17]}}, entry_value[2*lane]};
      assign v_in = {{2{entry_value[2*lane+1][17]}}, entry_value[2*lane+1]};
      // Micro-rotation 0 has no shift and so commutes with the quadrant negation: each output is
      // one sum of two optionally negated inputs, with the signs decoded a cycle early.
      assign negate_u_for_u = entry_negate[lane][0];
      assign negate_v_for_u = entry_negate[lane][1];
      assign negate_v_for_v = entry_negate[lane][2];
      assign negate_u_for_v = entry_negate[lane][3];
      assign u_zero = (u_in ^ {20{negate_u_for_u}}) + (v_in ^ {20{negate_v_for_u}})
                    + {18'd0, negate_u_for_u & negate_v_for_u, negate_u_for_u ^ negate_v_for_u};
      assign v_zero = (v_in ^ {20{negate_v_for_v}}) + (u_in ^ {20{negate_u_for_v}})
                    + {18'd0, negate_v_for_v & negate_u_for_v, negate_v_for_v ^ negate_u_for_v};

      mdet_cordic_stage #(.WIDTH(20), .FIRST(1), .COUNT(2)) stage_first (
        .vectoring      (1'b0),
        .inverse        (1'b0),
        .directions_in  (entry_angle[lane][1:0]),
        .u_in           (u_zero),
        .v_in           (v_zero),
        .directions_out (first_unused),
        .u_out          (u_first),
        .v_out          (v_first)
      );

      assign first_result[2*lane]   = first_active ? u_first : u_in;
      assign first_result[2*lane+1] = first_active ? v_first : v_in;

      // Stage 2: micro-rotations 3 to 5
      mdet_cordic_stage #(.WIDTH(20), .FIRST(3), .COUNT(3)) stage_second (
        .vectoring      (1'b0),
        .inverse        (1'b0),
        .directions_in  (first_direction[lane][2:0]),
        .u_in           (first_value[2*lane]),
        .v_in           (first_value[2*lane+1]),
        .directions_out (second_unused),
        .u_out          (u_second),
        .v_out          (v_second)
      );

      assign second_result[2*lane]   = second_active ? u_second : first_value[2*lane];
      assign second_result[2*lane+1] = second_active ? v_second : first_value[2*lane+1];

      // Stage 3: micro-rotations 6 to 8
      mdet_cordic_stage #(.WIDTH(20), .FIRST(6), .COUNT(3)) stage_third (
        .vectoring      (1'b0),
        .inverse        (1'b0),
        .directions_in  (second_direction[lane][2:0]),
        .u_in           (second_value[2*lane]),
        .v_in           (second_value[2*lane+1]),
        .directions_out (third_unused),
        .u_out          (u_third),
        .v_out          (v_third)
      );

      assign third_result[2*lane]   = third_active ? u_third : second_value[2*lane];
      assign third_result[2*lane+1] = third_active ? v_third : second_value[2*lane+1];

      // Stage 4: micro-rotation 9 and gain
      mdet_cordic_stage #(.WIDTH(20), .FIRST(9), .COUNT(1)) stage_fourth (
        .vectoring      (1'b0),
        .inverse        (1'b0),
        .directions_in  (third_direction[lane]),
        .u_in           (third_value[2*lane]),
        .v_in           (third_value[2*lane+1]),
        .directions_out (fourth_unused),
        .u_out          (u_fourth),
        .v_out          (v_fourth)
      );

      mdet_cordic_gain #(.WIDTH(20), .OUT_WIDTH(18)) gain_u (
        .value_in  (u_fourth),
        .finish    ({2'b00, FINISH_U[8*lane + third_level]}),
        .value_out (u_gain)
      );

      mdet_cordic_gain #(.WIDTH(20), .OUT_WIDTH(18)) gain_v (
        .value_in  (v_fourth),
        .finish    ({2'b00, FINISH_V[8*lane + third_level]}),
        .value_out (v_gain)
      );

      assign fourth_result[2*lane]   = fourth_active ? u_gain : third_value[2*lane][17:0];
      assign fourth_result[2*lane+1] = fourth_active ? v_gain : third_value[2*lane+1][17:0];
    end
  endgenerate

  // Move the slots into the next level's layout, case by the level just finished
  always @(*) begin
    case (third_level)
      3'd0, 3'd2: begin
        next_value[0] = fourth_result[7];
        next_value[1] = fourth_result[5];
        next_value[2] = fourth_result[1];
        next_value[3] = fourth_result[3];
        next_value[4] = fourth_result[0];
        next_value[5] = fourth_result[2];
        next_value[6] = fourth_result[6];
        next_value[7] = fourth_result[4];
      end
      3'd1: begin
        next_value[0] = fourth_result[7];
        next_value[1] = fourth_result[1];
        next_value[2] = fourth_result[5];
        next_value[3] = fourth_result[3];
        next_value[4] = fourth_result[0];
        next_value[5] = fourth_result[2];
        next_value[6] = fourth_result[6];
        next_value[7] = fourth_result[4];
      end
      3'd3: begin
        next_value[0] = fourth_result[2];
        next_value[1] = fourth_result[1];
        next_value[2] = fourth_result[5];
        next_value[3] = fourth_result[3];
        next_value[4] = fourth_result[4];
        next_value[5] = fourth_result[0];
        next_value[6] = fourth_result[6];
        next_value[7] = fourth_result[7];
      end
      3'd4: begin
        next_value[0] = fourth_result[2];
        next_value[1] = fourth_result[3];
        next_value[2] = fourth_result[5];
        next_value[3] = fourth_result[1];
        next_value[4] = fourth_result[4];
        next_value[5] = fourth_result[0];
        next_value[6] = fourth_result[6];
        next_value[7] = fourth_result[7];
      end
      3'd5: begin
        next_value[0] = fourth_result[2];
        next_value[1] = fourth_result[0];
        next_value[2] = fourth_result[3];
        next_value[3] = fourth_result[1];
        next_value[4] = fourth_result[4];
        next_value[5] = fourth_result[5];
        next_value[6] = fourth_result[6];
        next_value[7] = fourth_result[7];
      end
      default: begin
        next_value[0] = fourth_result[2];
        next_value[1] = fourth_result[0];
        next_value[2] = fourth_result[1];
        next_value[3] = fourth_result[3];
        next_value[4] = fourth_result[4];
        next_value[5] = fourth_result[5];
        next_value[6] = fourth_result[6];
        next_value[7] = fourth_result[7];
      end
    endcase
  end

  // Pick each lane's angle for the next level; angle a is at 11 * (a - 4)
  always @(*) begin
    case (third_level)
      3'd0: begin
        next_angle[0] = third_angles[11*0 +: 11];
        next_angle[1] = third_angles[11*1 +: 11];
        next_angle[2] = third_angles[11*1 +: 11];
        next_angle[3] = third_angles[11*0 +: 11];
      end
      3'd1: begin
        next_angle[0] = third_angles[11*3 +: 11];
        next_angle[1] = third_angles[11*5 +: 11];
        next_angle[2] = third_angles[11*2 +: 11];
        next_angle[3] = third_angles[11*2 +: 11];
      end
      3'd2: begin
        next_angle[0] = third_angles[11*4 +: 11];
        next_angle[1] = third_angles[11*6 +: 11];
        next_angle[2] = third_angles[11*6 +: 11];
        next_angle[3] = third_angles[11*2 +: 11];
      end
      3'd3: begin
        next_angle[0] = third_angles[11*7 +: 11];
        next_angle[1] = third_angles[11*9 +: 11];
        next_angle[2] = third_angles[11*7 +: 11];
        next_angle[3] = third_angles[11*2 +: 11];
      end
      3'd4: begin
        next_angle[0] = third_angles[11*10 +: 11];
        next_angle[1] = third_angles[11*8 +: 11];
        next_angle[2] = third_angles[11*7 +: 11];
        next_angle[3] = third_angles[11*2 +: 11];
      end
      default: begin
        next_angle[0] = third_angles[11*10 +: 11];
        next_angle[1] = third_level[0] ? third_angles[11*10 +: 11] : third_angles[11*11 +: 11];
        next_angle[2] = third_angles[11*7 +: 11];
        next_angle[3] = third_angles[11*2 +: 11];
      end
    endcase
  end

  // Advance the loop, or take a new vector into the slot that leaves stage 4
  integer slot;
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
    first_angles <= entry_angles;
    second_angles <= first_angles;
    third_angles <= second_angles;
    first_context <= entry_context;
    second_context <= first_context;
    third_context <= second_context;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      first_value[slot] <= first_result[slot];
      second_value[slot] <= second_result[slot];
      third_value[slot] <= third_result[slot];
    end
    for (slot = 0; slot < 4; slot = slot + 1) begin
      first_direction[slot] <= entry_angle[slot][8:2];
      second_direction[slot] <= first_direction[slot][6:3];
      third_direction[slot] <= second_direction[slot][3];
    end

    if (start) begin
      entry_level <= 3'd0;
      entry_angles <= start_angles[175:44];
      entry_context <= start_context;
      entry_angle[0] <= start_angles[11*2+1 +: 9];
      entry_angle[1] <= start_angles[11*3+1 +: 9];
      entry_angle[2] <= start_angles[11*1+1 +: 9];
      entry_angle[3] <= start_angles[11*0+1 +: 9];
      entry_negate[0] <= signs(start_angles[11*2+10], start_angles[11*2]);
      entry_negate[1] <= signs(start_angles[11*3+10], start_angles[11*3]);
      entry_negate[2] <= signs(start_angles[11*1+10], start_angles[11*1]);
      entry_negate[3] <= signs(start_angles[11*0+10], start_angles[11*0]);
      entry_value[0] <= {{2{start_y[59]}}, start_y[59:48], 4'd0};
      entry_value[1] <= {{2{start_y[71]}}, start_y[71:60], 4'd0};
      entry_value[2] <= {{2{start_y[83]}}, start_y[83:72], 4'd0};
      entry_value[3] <= {{2{start_y[95]}}, start_y[95:84], 4'd0};
      entry_value[4] <= {{2{start_y[35]}}, start_y[35:24], 4'd0};
      entry_value[5] <= {{2{start_y[47]}}, start_y[47:36], 4'd0};
      entry_value[6] <= {{2{start_y[11]}}, start_y[11:0], 4'd0};
      entry_value[7] <= {{2{start_y[23]}}, start_y[23:12], 4'd0};
    end else begin
      entry_level <= third_level + 3'd1;
      entry_angles <= third_angles;
      entry_context <= third_context;
      for (slot = 0; slot < 4; slot = slot + 1) begin
        entry_angle[slot] <= next_angle[slot][9:1];
        entry_negate[slot] <= signs(next_angle[slot][10], next_angle[slot][0]);
      end
      for (slot = 0; slot < 8; slot = slot + 1) begin
        entry_value[slot] <= next_value[slot];
      end
    end
  end

  // Report the slot in stage 4
  assign slot_free = ~third_busy | (third_level == 3'd7);
  assign pass_busy = third_busy;
  assign pass_level = third_level;
  assign pass_context = third_context;

  // Cut the last level's results to 12 bits, in the level 8 layout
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

  assign z = {round_z(fourth_result[3][17:4]), round_z(fourth_result[2][17:4]),
              round_z(fourth_result[0][17:4]), round_z(fourth_result[1][17:4]),
              round_z(fourth_result[5][17:4]), round_z(fourth_result[4][17:4]),
              round_z(fourth_result[7][17:4]), round_z(fourth_result[6][17:4])};

endmodule
