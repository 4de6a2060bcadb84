// CORDIC micro-rotations

module mdet_cordic_stage #(
  parameter WIDTH = 20,
  parameter FIRST = 0,
  parameter COUNT = 3
) (
  input  wire                    vectoring,
  input  wire                    inverse,
  input  wire [COUNT-1:0]        directions_in,
  input  wire signed [WIDTH-1:0] u_in,
  input  wire signed [WIDTH-1:0] v_in,
  output wire [COUNT-1:0]        directions_out,
  output wire signed [WIDTH-1:0] u_out,
  output wire signed [WIDTH-1:0] v_out
);

  wire signed [WIDTH-1:0] u_chain [0:COUNT];
  wire signed [WIDTH-1:0] v_chain [0:COUNT];

  assign u_chain[0] = u_in;
  assign v_chain[0] = v_in;

  genvar step;
  generate
    for (step = 0; step < COUNT; step = step + 1) begin : micro
      wire direction;
      wire clockwise;
      wire signed [WIDTH-1:0] u_shifted;
      wire signed [WIDTH-1:0] v_shifted;

      // pick the direction from the sign of v when vectoring
      assign direction = vectoring ? ~v_chain[step][WIDTH-1] : directions_in[step];
      assign directions_out[step] = direction;
      assign clockwise = direction ^ inverse;

      assign u_shifted = u_chain[step] >>> (FIRST + step);
      assign v_shifted = v_chain[step] >>> (FIRST + step);

      assign u_chain[step+1] = clockwise ? u_chain[step] + v_shifted : u_chain[step] - v_shifted;
      assign v_chain[step+1] = clockwise ? v_chain[step] - u_shifted : v_chain[step] + u_shifted;
    end
  endgenerate

  assign u_out = u_chain[COUNT];
  assign v_out = v_chain[COUNT];

endmodule
