// QR CORDIC lane

module mdet_qr_lane (
  input  wire               clk,
  input  wire               reset,
  input  wire               issue_valid,
  input  wire               issue_rebuild,
  input  wire               vectoring,
  input  wire               inverse,
  input  wire [10:0]        record_in,
  input  wire signed [17:0] u_in,
  input  wire signed [17:0] v_in,
  output wire               result_valid,
  output wire               result_rebuild,
  output wire [10:0]        record_out,
  output wire signed [17:0] u_out,
  output wire signed [17:0] v_out
);

  localparam STAGES = 5;

  reg  [STAGES:0]    valid;
  reg  [STAGES:0]    rebuild;
  reg  [STAGES-1:0]  vector_mode;
  reg  [STAGES-1:0]  inverse_mode;
  reg  [STAGES:0]    quadrant;
  reg  [9:0]         directions [0:STAGES];
  reg  signed [19:0] u_stage [0:STAGES];
  reg  signed [19:0] v_stage [0:STAGES];

  wire               issue_quadrant;
  wire signed [19:0] u_wide;
  wire signed [19:0] v_wide;
  wire               late_negate;

  // Take the quadrant and negate before the micro-rotations
  assign issue_quadrant = vectoring ? u_in[17] : record_in[10];
  assign u_wide = {{2{u_in[17]}}, u_in};
  assign v_wide = {{2{v_in[17]}}, v_in};

  always @(posedge clk) begin
    if (issue_quadrant && !inverse) begin
      u_stage[0] <= -u_wide;
      v_stage[0] <= -v_wide;
    end else begin
      u_stage[0] <= u_wide;
      v_stage[0] <= v_wide;
    end
    quadrant[0] <= issue_quadrant;
    directions[0] <= record_in[9:0];
    vector_mode[0] <= vectoring;
    inverse_mode[0] <= inverse;
    rebuild[0] <= issue_rebuild;
  end

  // Run two micro-rotations a stage
  genvar s;
  generate
    for (s = 0; s < STAGES; s = s + 1) begin : stage
      wire [1:0]         used;
      wire signed [19:0] u_next;
      wire signed [19:0] v_next;
      wire [9:0]         merged;

      mdet_cordic_stage #(.WIDTH(20), .FIRST(2*s), .COUNT(2)) micro (
        .vectoring      (vector_mode[s]),
        .inverse        (inverse_mode[s]),
        .directions_in  (directions[s][2*s +: 2]),
        .u_in           (u_stage[s]),
        .v_in           (v_stage[s]),
        .directions_out (used),
        .u_out          (u_next),
        .v_out          (v_next)
      );

      if (s == 0) begin : low
        assign merged = {directions[s][9:2], used};
      end else if (s == STAGES - 1) begin : high
        assign merged = {used, directions[s][2*s-1:0]};
      end else begin : middle
        assign merged = {directions[s][9:2*s+2], used, directions[s][2*s-1:0]};
      end

      if (s < STAGES - 1) begin : pass
        always @(posedge clk) begin
          u_stage[s+1] <= u_next;
          v_stage[s+1] <= v_next;
          vector_mode[s+1] <= vector_mode[s];
          inverse_mode[s+1] <= inverse_mode[s];
        end
      end else begin : last
        // Negate after the last micro-rotation of an inverse rotation
        assign late_negate = inverse_mode[s] & quadrant[s];

        always @(posedge clk) begin
          if (late_negate) begin
            u_stage[s+1] <= -u_next;
            v_stage[s+1] <= -v_next;
          end else begin
            u_stage[s+1] <= u_next;
            v_stage[s+1] <= v_next;
          end
        end
      end

      always @(posedge clk) begin
        directions[s+1] <= merged;
        quadrant[s+1] <= quadrant[s];
        rebuild[s+1] <= rebuild[s];
      end
    end
  endgenerate

  // Track valid operations
  always @(posedge clk) begin
    if (reset) begin
      valid <= {(STAGES+1){1'b0}};
    end else begin
      valid <= {valid[STAGES-1:0], issue_valid};
    end
  end

  // Compensate the gain
  mdet_cordic_gain #(.WIDTH(20), .OUT_WIDTH(18)) gain_u (
    .value_in  (u_stage[STAGES]),
    .value_out (u_out)
  );

  mdet_cordic_gain #(.WIDTH(20), .OUT_WIDTH(18)) gain_v (
    .value_in  (v_stage[STAGES]),
    .value_out (v_out)
  );

  assign result_valid = valid[STAGES];
  assign result_rebuild = rebuild[STAGES];
  assign record_out = {quadrant[STAGES], directions[STAGES]};

endmodule
