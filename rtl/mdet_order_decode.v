// Column order decoder

module mdet_order_decode (
  input  wire [4:0] code,
  output reg  [7:0] stream
);

  // Look up the stream of each sorted column, column k at [2k +: 2]
  always @* begin
    case (code)
      5'd0 : stream = {2'd3, 2'd2, 2'd1, 2'd0};
      5'd1 : stream = {2'd2, 2'd3, 2'd1, 2'd0};
      5'd2 : stream = {2'd3, 2'd1, 2'd2, 2'd0};
      5'd3 : stream = {2'd1, 2'd3, 2'd2, 2'd0};
      5'd4 : stream = {2'd2, 2'd1, 2'd3, 2'd0};
      5'd5 : stream = {2'd1, 2'd2, 2'd3, 2'd0};
      5'd6 : stream = {2'd3, 2'd2, 2'd0, 2'd1};
      5'd7 : stream = {2'd2, 2'd3, 2'd0, 2'd1};
      5'd8 : stream = {2'd3, 2'd0, 2'd2, 2'd1};
      5'd9 : stream = {2'd0, 2'd3, 2'd2, 2'd1};
      5'd10: stream = {2'd2, 2'd0, 2'd3, 2'd1};
      5'd11: stream = {2'd0, 2'd2, 2'd3, 2'd1};
      5'd12: stream = {2'd3, 2'd1, 2'd0, 2'd2};
      5'd13: stream = {2'd1, 2'd3, 2'd0, 2'd2};
      5'd14: stream = {2'd3, 2'd0, 2'd1, 2'd2};
      5'd15: stream = {2'd0, 2'd3, 2'd1, 2'd2};
      5'd16: stream = {2'd1, 2'd0, 2'd3, 2'd2};
      5'd17: stream = {2'd0, 2'd1, 2'd3, 2'd2};
      5'd18: stream = {2'd2, 2'd1, 2'd0, 2'd3};
      5'd19: stream = {2'd1, 2'd2, 2'd0, 2'd3};
      5'd20: stream = {2'd2, 2'd0, 2'd1, 2'd3};
      5'd21: stream = {2'd0, 2'd2, 2'd1, 2'd3};
      5'd22: stream = {2'd1, 2'd0, 2'd2, 2'd3};
      5'd23: stream = {2'd0, 2'd1, 2'd2, 2'd3};
      default: stream = 8'd0;
    endcase
  end

endmodule
