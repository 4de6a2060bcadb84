// QR CORDIC lane

module mdet_qr_lane #(
  parameter LANES = 6
) (
  input  wire                clk,
  input  wire                reset,
  input  wire                issue_valid,
  input  wire                issue_rebuild,
  input  wire                vectoring,
  input  wire                inverse,
  input  wire                follow,
  input  wire                keep_record,
  input  wire                bound_record,
  input  wire                u_near,
  input  wire                v_near,
  input  wire [2:0]          leader,
  input  wire [10:0]         record_in,
  input  wire signed [19:0]  u_in,
  input  wire signed [19:0]  v_in,
  input  wire [10*LANES-1:0] lane_directions,
  input  wire [LANES-1:0]    lane_quadrants,
  output wire [9:0]          ahead_directions,
  output wire                ahead_quadrant,
  output wire                result_valid,
  output wire                result_rebuild,
  output wire [10:0]         record_out,
  output wire signed [19:0]  u_out,
  output wire signed [19:0]  v_out,
  output wire signed [19:0]  u_final,
  output wire signed [19:0]  v_final
);

  localparam STEPS = 10;

  reg  [STEPS:1]     valid;
  reg  [STEPS:1]     rebuild;
  reg  [STEPS:1]     quadrant;
  reg  [STEPS-1:1]   vector_mode;
  reg  [STEPS-1:1]   inverse_mode;
  reg  [STEPS-1:1]   follow_mode;
  reg  [STEPS-1:1]   following;
  reg  [STEPS-1:1]   bounded;
  // Stage s of the arrays is at index s - 1
  reg  [2:0]         leader_lane [0:STEPS-2];
  reg  [9:0]         directions [0:STEPS-1];
  reg  signed [21:0] u_stage [0:STEPS-1];
  reg  signed [21:0] v_stage [0:STEPS-1];

  wire [7:0]         leader_quadrants;
  wire [79:0]        leader_directions;
  wire               issue_quadrant;
  wire               quadrant_kept;
  wire               direction_kept;
  wire               v_not_positive;
  wire               sign_direction;
  wire               first_direction;
  wire               first_used;
  wire signed [21:0] u_first;
  wire signed [21:0] v_first;

  // Widen the leader buses to eight lanes, so that no lane number reads past their ends
  assign leader_quadrants = {{(8-LANES){1'b0}}, lane_quadrants};
  assign leader_directions = {{(80-10*LANES){1'b0}}, lane_directions};

  // Take the quadrant and the first direction
  // Negate after micro-rotation 0, which commutes with the negate as it has no shift. A vectoring
  // then takes its first direction from the sign of the negated v. Under keep_record, a quadrant or
  // direction inside the window comes from record_in through the multiplexer of the other
  // operations, which adds only to its select.
  assign quadrant_kept = keep_record && (u_near || u_in[19] == record_in[10]);
  assign direction_kept = quadrant_kept && v_near;
  assign issue_quadrant = (vectoring && !(keep_record && u_near)) ? u_in[19] :
                          follow                                  ? leader_quadrants[leader] :
                                                                    record_in[10];
  assign v_not_positive = v_in[19] | (v_in == 20'd0);
  assign sign_direction = issue_quadrant ? v_not_positive : !v_in[19];
  assign first_direction = (vectoring && !direction_kept) ? sign_direction :
                           follow                         ? leader_directions[10*leader] :
                                                            record_in[0];

  mdet_cordic_stage #(.WIDTH(22), .FIRST(0), .COUNT(1)) micro_first (
    .vectoring      (1'b0),
    .inverse        (inverse),
    .directions_in  (first_direction),
    .u_in           ({{2{u_in[19]}}, u_in}),
    .v_in           ({{2{v_in[19]}}, v_in}),
    .directions_out (first_used),
    .u_out          (u_first),
    .v_out          (v_first)
  );

  always @(posedge clk) begin
    u_stage[0] <= u_first;
    v_stage[0] <= v_first;
    quadrant[1] <= issue_quadrant;
    directions[0] <= {record_in[9:1], first_used};
    vector_mode[1] <= vectoring;
    inverse_mode[1] <= inverse;
    follow_mode[1] <= follow;
    following[1] <= quadrant_kept && (v_near || sign_direction == record_in[0]);
    bounded[1] <= bound_record;
    leader_lane[0] <= leader;
    rebuild[1] <= issue_rebuild;
  end

  // Run one micro-rotation a stage
  genvar s;
  generate
    for (s = 1; s < STEPS; s = s + 1) begin : stage
      wire               direction;
      wire               used;
      wire signed [21:0] u_start;
      wire signed [21:0] v_start;
      wire signed [21:0] u_next;
      wire signed [21:0] v_next;
      wire [9:0]         merged;
      wire               near;
      wire               least;
      wire               kept;

      // Follow the directions of the operation one stage ahead in the leader lane
      assign direction = follow_mode[s] ? leader_directions[10*leader_lane[s-1] + s] : directions[s-1][s];

      if (s == 1) begin : negate
        assign u_start = (quadrant[1] && !inverse_mode[1]) ? -u_stage[0] : u_stage[0];
        assign v_start = (quadrant[1] && !inverse_mode[1]) ? -v_stage[0] : v_stage[0];
      end else begin : plain
        assign u_start = u_stage[s-1];
        assign v_start = v_stage[s-1];
      end

      // Keep the stored direction inside the window while the record is followed
      // Test the register ahead of the negate: the window is symmetric, and the negate would put a
      // carry chain ahead of the test.
      assign near = (v_stage[s-1][21:7] == 15'd0) || (&v_stage[s-1][21:7] && v_stage[s-1][6:0] != 7'd0);

      // In the vectoring that gives a diagonal element, keep a direction only while x is at least 256, so
      // that the kept step leaves it positive. At stage 1, x is the register negated under the quadrant:
      // -u >= 256 when u <= -256.
      if (s == 1) begin : least_negate
        assign least = quadrant[1] ? (u_stage[0][21] && !(&u_stage[0][21:8] && u_stage[0][7:0] != 8'd0)) :
                                     (!u_stage[0][21] && u_stage[0][20:8] != 13'd0);
      end else begin : least_plain
        assign least = !u_stage[s-1][21] && u_stage[s-1][20:8] != 13'd0;
      end

      assign kept = following[s] && near && (!bounded[s] || least);

      mdet_cordic_stage #(.WIDTH(22), .FIRST(s), .COUNT(1)) micro (
        .vectoring      (vector_mode[s] && !kept),
        .inverse        (inverse_mode[s]),
        .directions_in  (direction),
        .u_in           (u_start),
        .v_in           (v_start),
        .directions_out (used),
        .u_out          (u_next),
        .v_out          (v_next)
      );

      if (s == STEPS - 1) begin : high
        assign merged = {used, directions[s-1][s-1:0]};
      end else begin : middle
        assign merged = {directions[s-1][9:s+1], used, directions[s-1][s-1:0]};
      end

      if (s < STEPS - 1) begin : pass
        always @(posedge clk) begin
          u_stage[s] <= u_next;
          v_stage[s] <= v_next;
          vector_mode[s+1] <= vector_mode[s];
          inverse_mode[s+1] <= inverse_mode[s];
          follow_mode[s+1] <= follow_mode[s];
          following[s+1] <= following[s] && used == directions[s-1][s];
          bounded[s+1] <= bounded[s];
          leader_lane[s] <= leader_lane[s-1];
        end
      end else begin : last
        // Negate after the last micro-rotation of an inverse rotation
        always @(posedge clk) begin
          if (inverse_mode[s] && quadrant[s]) begin
            u_stage[s] <= -u_next;
            v_stage[s] <= -v_next;
          end else begin
            u_stage[s] <= u_next;
            v_stage[s] <= v_next;
          end
        end
      end

      always @(posedge clk) begin
        directions[s] <= merged;
        quadrant[s+1] <= quadrant[s];
        rebuild[s+1] <= rebuild[s];
      end
    end
  endgenerate

  // Track valid operations
  always @(posedge clk) begin
    if (reset) begin
      valid <= {STEPS{1'b0}};
    end else begin
      valid <= {valid[STEPS-1:1], issue_valid};
    end
  end

  // Show the directions one stage ahead to followers
  genvar k;
  generate
    for (k = 0; k < STEPS; k = k + 1) begin : ahead
      assign ahead_directions[k] = directions[k][k];
    end
  endgenerate

  assign ahead_quadrant = quadrant[1];

  // Compensate the gain
  mdet_cordic_gain #(.WIDTH(22), .OUT_WIDTH(20)) gain_u (
    .value_in  (u_stage[STEPS-1]),
    .finish    (3'd0),
    .value_out (u_out)
  );

  mdet_cordic_gain #(.WIDTH(22), .OUT_WIDTH(20)) gain_v (
    .value_in  (v_stage[STEPS-1]),
    .finish    (3'd0),
    .value_out (v_out)
  );

  // Compensate again with the rounding offset of the results
  // A second sum beside the first keeps the increment off the path to the result registers. R drops
  // six fraction bits and the rebuilt channel four.
  wire [2:0] finish_offset = rebuild[STEPS] ? 3'd1 : 3'd4;

  mdet_cordic_gain #(.WIDTH(22), .OUT_WIDTH(20)) final_u (
    .value_in  (u_stage[STEPS-1]),
    .finish    (finish_offset),
    .value_out (u_final)
  );

  mdet_cordic_gain #(.WIDTH(22), .OUT_WIDTH(20)) final_v (
    .value_in  (v_stage[STEPS-1]),
    .finish    (finish_offset),
    .value_out (v_final)
  );

  assign result_valid = valid[STEPS];
  assign result_rebuild = rebuild[STEPS];
  assign record_out = {quadrant[STEPS], directions[STEPS-1]};

endmodule
