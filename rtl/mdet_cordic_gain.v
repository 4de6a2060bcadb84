// CORDIC gain compensation

module mdet_cordic_gain #(
  parameter WIDTH = 20,
  parameter OUT_WIDTH = 18
) (
  input  wire signed [WIDTH-1:0]     value_in,
  input  wire [2:0]                  finish,
  output wire signed [OUT_WIDTH-1:0] value_out
);

  localparam signed [WIDTH+2:0] HIGHEST = (1 <<< (OUT_WIDTH - 1)) - 1;
  localparam signed [WIDTH+2:0] LOWEST = -(1 <<< (OUT_WIDTH - 1));

  wire signed [WIDTH+2:0] extended;
  wire signed [WIDTH+2:0] offset;
  wire signed [WIDTH+2:0] sum;
  wire signed [WIDTH+2:0] scaled;

  assign extended = {{3{value_in[WIDTH-1]}}, value_in};

  // Scale by 0.6072540, the inverse of the ten-step gain, with three fraction bits. The offset of 3
  // rounds to nearest, as the truncated terms average +0.43. A finishing result takes finish times 8
  // more output LSBs, so that its top bits round where they are cut.
  assign offset = {{(WIDTH-6){1'b0}}, finish, 6'd3};
  assign sum = (extended <<< 2) + extended - (extended >>> 3) - (extended >>> 6) - (extended >>> 9)
             + (extended >>> 11) + (extended >>> 13) + offset;
  assign scaled = sum >>> 3;

  assign value_out = (scaled > HIGHEST) ? HIGHEST[OUT_WIDTH-1:0] :
                     (scaled < LOWEST)  ? LOWEST[OUT_WIDTH-1:0]  :
                                          scaled[OUT_WIDTH-1:0];

endmodule
