// QR column norms and order

module mdet_qr_norms (
  input  wire         clk,
  input  wire         reset,
  input  wire         start,
  input  wire [255:0] h_top,
  input  wire         keep,
  input  wire [7:0]   previous,
  output reg          ready,
  output reg  [7:0]   order,
  output reg  [4:0]   order_code
);

  reg  [2:0]  step;
  reg         busy;
  reg  [1:0]  square_column;
  reg         square_valid;
  reg  [14:0] squares [0:7];
  reg  [18:0] norms [0:3];
  reg         compare_valid;
  reg  [5:0]  later;

  wire [63:0] column;
  wire [15:0] product [0:7];
  wire [17:0] column_sum;
  reg  [1:0]  stored_rank;

  integer s;
  integer c;
  integer place;

  // Pick one column per cycle
  assign column = h_top[64*step[1:0] +: 64];

  // Square each part
  genvar part;
  generate
    for (part = 0; part < 8; part = part + 1) begin : square
      wire signed [15:0] value;
      assign value = {{8{column[8*part+7]}}, column[8*part +: 8]};
      assign product[part] = value * value;
    end
  endgenerate

  always @(posedge clk) begin
    for (s = 0; s < 8; s = s + 1) begin
      squares[s] <= product[s][14:0];
    end
    square_column <= step[1:0];
  end

  // Add the squares of a column
  assign column_sum = ({3'd0, squares[0]} + {3'd0, squares[1]}) + ({3'd0, squares[2]} + {3'd0, squares[3]}) +
                      (({3'd0, squares[4]} + {3'd0, squares[5]}) + ({3'd0, squares[6]} + {3'd0, squares[7]}));

  // Add 256 per rank that the column held in the stored order, when an update keeps it
  always @* begin
    stored_rank = 2'd0;
    for (place = 0; place < 4; place = place + 1) begin
      if (previous[2*place +: 2] == square_column) begin
        stored_rank = place[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (square_valid) begin
      norms[square_column] <= {1'b0, column_sum} + ({17'd0, keep ? stored_rank : 2'd0} << 8);
    end
  end

  // Compare every pair; later[n] says the second column of pair n goes first
  always @(posedge clk) begin
    later[0] <= norms[1] < norms[0];
    later[1] <= norms[2] < norms[0];
    later[2] <= norms[3] < norms[0];
    later[3] <= norms[2] < norms[1];
    later[4] <= norms[3] < norms[1];
    later[5] <= norms[3] < norms[2];
  end

  // Rank the columns and form the order code
  reg [1:0] rank [0:3];
  reg [1:0] first;
  reg [1:0] second;
  reg [1:0] third;
  reg [1:0] fourth;
  reg [1:0] second_rank;
  reg       third_rank;

  always @* begin
    rank[0] = {1'b0, later[0]} + {1'b0, later[1]} + {1'b0, later[2]};
    rank[1] = {1'b0, !later[0]} + {1'b0, later[3]} + {1'b0, later[4]};
    rank[2] = {1'b0, !later[1]} + {1'b0, !later[3]} + {1'b0, later[5]};
    rank[3] = {1'b0, !later[2]} + {1'b0, !later[4]} + {1'b0, !later[5]};
    first = 2'd0;
    second = 2'd0;
    third = 2'd0;
    fourth = 2'd0;
    for (c = 0; c < 4; c = c + 1) begin
      if (rank[c] == 2'd0) first = c[1:0];
      if (rank[c] == 2'd1) second = c[1:0];
      if (rank[c] == 2'd2) third = c[1:0];
      if (rank[c] == 2'd3) fourth = c[1:0];
    end
    second_rank = second - {1'b0, first < second};
    third_rank = (third - {1'b0, first < third} - {1'b0, second < third}) != 2'd0;
  end

  always @(posedge clk) begin
    if (compare_valid) begin
      order <= {fourth, third, second, first};
      order_code <= {2'd0, first, 1'b0} + {1'b0, first, 2'b00} + {2'd0, second_rank, 1'b0} + {4'd0, third_rank};
    end
  end

  // Sequence the steps
  always @(posedge clk) begin
    if (reset) begin
      step <= 3'd0;
      busy <= 1'b0;
      square_valid <= 1'b0;
      compare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      square_valid <= busy && step < 3'd4;
      compare_valid <= busy && step == 3'd5;
      if (start) begin
        step <= 3'd0;
        busy <= 1'b1;
        ready <= 1'b0;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == 3'd6) begin
          busy <= 1'b0;
          ready <= 1'b1;
        end
      end
    end
  end

endmodule
