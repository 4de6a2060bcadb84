// Diagonal reciprocals

module mdet_reciprocal (
  input  wire        clk,
  input  wire        reset,
  input  wire        start,
  input  wire [47:0] diagonal,
  output wire [79:0] inverse
);

  // Three quotient bits a cycle
  reg [2:0] steps_left;

  always @(posedge clk) begin
    if (reset) begin
      steps_left <= 3'd0;
    end else if (start) begin
      steps_left <= 3'd7;
    end else if (steps_left != 3'd0) begin
      steps_left <= steps_left - 3'd1;
    end
  end

  genvar k;
  genvar step;
  generate
    for (k = 0; k < 4; k = k + 1) begin : entries
      reg  [10:0] divisor;
      reg         saturate;
      reg  [10:0] remainder;
      reg  [19:0] quotient;
      wire [10:0] partial [0:3];
      wire [2:0]  bits;

      // Restoring division of 2^24 into 21 quotient bits, the first always 0; a diagonal of 16 or
      // less gives the saturated value. The remainder stays below the divisor, so the shifted
      // remainder minus the divisor lies in -2047 .. 2046 and bit 11 of the difference is its sign.
      assign partial[0] = remainder;
      for (step = 0; step < 3; step = step + 1) begin : steps
        wire [11:0] shifted;
        wire [11:0] difference;

        assign shifted = {partial[step], 1'b0};
        assign difference = shifted - {1'b0, divisor};
        assign bits[2-step] = ~difference[11];
        assign partial[step+1] = bits[2-step] ? difference[10:0] : shifted[10:0];
      end

      always @(posedge clk) begin
        if (start) begin
          divisor <= diagonal[12*k +: 11];
          saturate <= $signed(diagonal[12*k +: 12]) <= $signed(12'd16);
          remainder <= 11'd8;
        end else if (steps_left != 3'd0) begin
          remainder <= partial[3];
          quotient <= {quotient[16:0], bits};
        end
      end

      assign inverse[20*k +: 20] = quotient | {20{saturate}};
    end
  endgenerate

endmodule
