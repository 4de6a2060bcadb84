// Diagonal reciprocals

module mdet_reciprocal (
  input  wire        clk,
  input  wire        reset,
  input  wire        start,
  input  wire [47:0] diagonal,
  output wire [79:0] inverse
);

  // Two quotient bits a cycle, ten steps after the start
  reg [3:0] steps_left;
  wire      last_step;

  always @(posedge clk) begin
    if (reset) begin
      steps_left <= 4'd0;
    end else if (start) begin
      steps_left <= 4'd10;
    end else if (steps_left != 4'd0) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  assign last_step = (steps_left == 4'd1);

  genvar k;
  genvar step;
  generate
    for (k = 0; k < 4; k = k + 1) begin : entries
      wire [10:0] divisor;
      reg         saturate;
      reg  [10:0] remainder;
      reg  [17:0] quotient;
      reg  [19:0] result;
      wire [10:0] partial [0:2];
      wire [1:0]  bits;

      // The diagonal holds still until the last step, so it is read in place.
      assign divisor = diagonal[12*k +: 11];

      // Restoring division of 2^24 into 20 quotient bits; bit 20 is 0 for a diagonal above 16, so
      // the remainder starts at 16. A diagonal of 16 or less gives the saturated value. The
      // remainder stays below the divisor, so the shifted remainder minus the divisor lies in
      // -2047 .. 2046 and bit 11 of the difference is its sign.
      assign partial[0] = remainder;
      for (step = 0; step < 2; step = step + 1) begin : steps
        wire [11:0] shifted;
        wire [11:0] difference;

        assign shifted = {partial[step], 1'b0};
        assign difference = shifted - {1'b0, divisor};
        assign bits[1-step] = ~difference[11];
        assign partial[step+1] = bits[1-step] ? difference[10:0] : shifted[10:0];
      end

      always @(posedge clk) begin
        if (start) begin
          saturate <= $signed(diagonal[12*k +: 12]) <= $signed(12'd16);
          remainder <= 11'd16;
        end else if (steps_left != 4'd0) begin
          remainder <= partial[2];
          quotient <= {quotient[15:0], bits};
        end
      end

      // Hold the result from the last step until the next tone's last step
      always @(posedge clk) begin
        if (last_step) begin
          result <= {quotient, bits} | {20{saturate}};
        end
      end

      assign inverse[20*k +: 20] = result;
    end
  endgenerate

endmodule
