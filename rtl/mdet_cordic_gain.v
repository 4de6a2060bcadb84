// CORDIC gain compensation

module mdet_cordic_gain #(
  parameter WIDTH = 20,
  parameter OUT_WIDTH = 18
) (
  input  wire signed [WIDTH-1:0]     value_in,
  output wire signed [OUT_WIDTH-1:0] value_out
);

  localparam signed [WIDTH:0] HIGHEST = (1 <<< (OUT_WIDTH - 1)) - 1;
  localparam signed [WIDTH:0] LOWEST = -(1 <<< (OUT_WIDTH - 1));

  wire signed [WIDTH:0] extended;
  wire signed [WIDTH:0] scaled;

  assign extended = {value_in[WIDTH-1], value_in};

  // scale by 0.6074, the inverse of the ten-step gain
  assign scaled = (extended >>> 1) + (extended >>> 3) - (extended >>> 6) - (extended >>> 9);

  assign value_out = (scaled > HIGHEST) ? HIGHEST[OUT_WIDTH-1:0] :
                     (scaled < LOWEST)  ? LOWEST[OUT_WIDTH-1:0]  :
                                          scaled[OUT_WIDTH-1:0];

endmodule
