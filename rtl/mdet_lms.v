// LMS channel update

module mdet_lms (
  input  wire         clk,
  input  wire         reset,

  input  wire         load_valid,
  input  wire [95:0]  load_y,
  input  wire [47:0]  load_decisions,
  input  wire [2:0]   load_constellation,
  input  wire [3:0]   load_step,
  output wire         load_free,

  input  wire         start,
  input  wire [447:0] start_h,
  input  wire [9:0]   start_index,
  input  wire [4:0]   start_order,
  input  wire [175:0] start_records,
  output wire         start_ready,

  output reg          holding,
  output wire         update_valid,
  input  wire         update_ready,
  output reg  [9:0]   update_index,
  output reg  [4:0]   update_order,
  output reg  [175:0] update_records,
  output reg          update_keep,
  output reg          update_follow,
  output wire [447:0] update_h
);

  genvar p;

  // Operands of the tone
  reg         loaded;
  reg  [95:0] y;
  reg  [47:0] decisions;
  reg  [2:0]  constellation;
  reg  [3:0]  step;

  always @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
    end else if (load_valid) begin
      loaded <= 1'b1;
    end else if (start) begin
      loaded <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load_valid) begin
      y <= load_y;
      decisions <= load_decisions;
      constellation <= load_constellation;
      step <= load_step;
    end
  end

  // Engine state: 16 error products, then 16 update products
  reg        running;
  reg  [4:0] count;
  reg        done;

  wire accepted = done && update_ready;

  assign load_free = !loaded && !running;
  assign start_ready = loaded && !running && (!holding || accepted);
  assign update_valid = done;

  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      count <= 5'd0;
    end else if (start) begin
      running <= 1'b1;
      count <= 5'd0;
    end else if (running) begin
      count <= count + 5'd1;
      if (count == 5'd31) begin
        running <= 1'b0;
      end
    end
  end

  // Channel buffer, element 4r+s at position 4r+s while at rest, 14-bit parts with two fraction bits
  reg  [27:0] element [0:15];
  wire        rotate;
  wire [27:0] written;

  always @(posedge clk) begin
    if (start) begin
      update_index <= start_index;
      update_order <= start_order;
      update_records <= start_records;
    end
  end

  generate
    for (p = 0; p < 15; p = p + 1) begin : g_element
      always @(posedge clk) begin
        if (start) begin
          element[p] <= start_h[28*p +: 28];
        end else if (rotate) begin
          element[p] <= element[p+1];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (start) begin
      element[15] <= start_h[28*15 +: 28];
    end else if (rotate) begin
      element[15] <= written;
    end
  end

  generate
    for (p = 0; p < 16; p = p + 1) begin : g_update
      assign update_h[112*(p%4) + 28*(p/4) +: 28] = element[p];
    end
  endgenerate

  // Level of the stream decision
  wire [1:0]  stream = count[1:0];
  wire [1:0]  row = count[3:2];
  wire        correcting = count[4];
  wire [2:0]  shift = (constellation == 3'd0) ? 3'd1 : constellation;
  wire [11:0] decision = decisions[12*stream +: 12];
  wire [6:0]  levels = 7'd1 << shift;
  wire [5:0]  mask = levels[5:0] - 6'd1;
  reg  [5:0]  upper;

  always @* begin
    case (shift)
      3'd1: upper = decision[6:1];
      3'd2: upper = decision[7:2];
      3'd3: upper = decision[8:3];
      3'd4: upper = decision[9:4];
      3'd5: upper = decision[10:5];
      default: upper = decision[11:6];
    endcase
  end

  wire [5:0]  index_re = decision[5:0] & mask;
  wire [5:0]  index_im = upper & mask;
  wire [6:0]  level_re = {index_re, 1'b1} - levels;
  wire [6:0]  level_im = (constellation == 3'd0) ? 7'd0 : {index_im, 1'b1} - levels;

  // Errors of the four rows
  reg  signed [15:0] error_re [0:3];
  reg  signed [15:0] error_im [0:3];

  // Issue: channel element times level, or error times conjugate level
  reg                operand_valid;
  reg                operand_correcting;
  reg                operand_first;
  reg                operand_last;
  reg  [1:0]         operand_row;
  reg                operand_final;
  reg  [4:0]         operand_shift;
  reg  signed [15:0] operand_re;
  reg  signed [15:0] operand_im;
  reg  signed [6:0]  operand_level_re;
  reg  signed [6:0]  operand_level_im;

  wire [13:0] head_re = element[0][13:0];
  wire [13:0] head_im = element[0][27:14];

  always @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= running;
    end
  end

  always @(posedge clk) begin
    operand_correcting <= correcting;
    operand_first <= stream == 2'd0;
    operand_last <= stream == 2'd3;
    operand_row <= row;
    operand_final <= count == 5'd31;
    operand_shift <= {2'b00, shift} + {1'b0, step};
    operand_level_re <= level_re;
    operand_level_im <= level_im;
    if (correcting) begin
      operand_re <= error_re[row];
      operand_im <= error_im[row];
    end else begin
      operand_re <= {{2{head_re[13]}}, head_re};
      operand_im <= {{2{head_im[13]}}, head_im};
    end
  end

  // Products
  reg                product_valid;
  reg                product_correcting;
  reg                product_first;
  reg                product_last;
  reg  [1:0]         product_row;
  reg                product_final;
  reg  [4:0]         product_shift;
  reg  signed [22:0] product_ac;
  reg  signed [22:0] product_bd;
  reg  signed [22:0] product_ad;
  reg  signed [22:0] product_bc;

  wire signed [22:0] full_ac = operand_re * operand_level_re;
  wire signed [22:0] full_bd = operand_im * operand_level_im;
  wire signed [22:0] full_ad = operand_re * operand_level_im;
  wire signed [22:0] full_bc = operand_im * operand_level_re;

  always @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always @(posedge clk) begin
    product_correcting <= operand_correcting;
    product_first <= operand_first;
    product_last <= operand_last;
    product_row <= operand_row;
    product_final <= operand_final;
    product_shift <= operand_shift;
    product_ac <= full_ac;
    product_bd <= full_bd;
    product_ad <= full_ad;
    product_bc <= full_bc;
  end

  // Sums: row accumulation, or the conjugate product
  reg                sum_valid;
  reg                sum_correcting;
  reg                sum_last;
  reg  [1:0]         sum_row;
  reg                sum_final;
  reg  [4:0]         sum_shift;
  reg  signed [22:0] sum_re;
  reg  signed [22:0] sum_im;

  wire signed [22:0] base_re = product_first ? 23'sd0 : sum_re;
  wire signed [22:0] base_im = product_first ? 23'sd0 : sum_im;

  always @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always @(posedge clk) begin
    sum_correcting <= product_correcting;
    sum_last <= product_last;
    sum_row <= product_row;
    sum_final <= product_final;
    sum_shift <= product_shift;
    if (product_correcting) begin
      sum_re <= product_ac + product_bd;
      sum_im <= product_bc - product_ad;
    end else begin
      sum_re <= base_re + product_ac - product_bd;
      sum_im <= base_im + product_ad + product_bc;
    end
  end

  // Error of a finished row; it fits 16 bits, the upper bits are sign copies
  // The row sum carries the two fraction bits of the channel, so it drops them with the level scale.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0]         error_shift = {1'b0, shift} + 4'd2;
  wire signed [22:0] scaled_re = sum_re >>> error_shift;
  wire signed [22:0] scaled_im = sum_im >>> error_shift;
  wire [11:0]        y_re = y[24*sum_row +: 12];
  wire [11:0]        y_im = y[24*sum_row + 12 +: 12];
  wire signed [22:0] difference_re = {{11{y_re[11]}}, y_re} - scaled_re;
  wire signed [22:0] difference_im = {{11{y_im[11]}}, y_im} - scaled_im;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (sum_valid && !sum_correcting && sum_last) begin
      error_re[sum_row] <= difference_re[15:0];
      error_im[sum_row] <= difference_im[15:0];
    end
  end

  // Corrected element, saturated to 14 bits
  // The correction rounds to nearest: the bit below the shift goes in as the carry of the sum. It is
  // taken from a shift of the doubled sum, which stays inside the word for every shift value. The
  // correction is in whole LSBs, above the two fraction bits of the element.
  wire signed [23:0] halved_re = $signed({sum_re, 1'b0}) >>> sum_shift;
  wire signed [23:0] halved_im = $signed({sum_im, 1'b0}) >>> sum_shift;
  wire signed [22:0] delta_re = halved_re[23:1];
  wire signed [22:0] delta_im = halved_im[23:1];
  wire               half_re = halved_re[0];
  wire               half_im = halved_im[0];
  wire signed [25:0] corrected_re = {{12{head_re[13]}}, head_re} + {delta_re[22], delta_re, 2'b00} + {23'd0, half_re, 2'b00};
  wire signed [25:0] corrected_im = {{12{head_im[13]}}, head_im} + {delta_im[22], delta_im, 2'b00} + {23'd0, half_im, 2'b00};
  wire [13:0]        saturated_re;
  wire [13:0]        saturated_im;

  assign saturated_re = (corrected_re > 26'sd8191) ? 14'h1fff : (corrected_re < -26'sd8192) ? 14'h2000 : corrected_re[13:0];
  assign saturated_im = (corrected_im > 26'sd8191) ? 14'h1fff : (corrected_im < -26'sd8192) ? 14'h2000 : corrected_im[13:0];

  wire writing = sum_valid && sum_correcting;

  assign written = writing ? {saturated_im, saturated_re} : element[0];
  assign rotate = (running && !correcting) || writing;

  // Keep the stored word when every correction rounds to zero
  // A rounded correction is zero exactly when the doubled, shifted sum is 0 or -1. Without a
  // correction the QR unit writes nothing back, so that the round trip of a refresh cannot move a
  // static channel.
  wire zero_re = &halved_re || !(|halved_re);
  wire zero_im = &halved_im || !(|halved_im);

  always @(posedge clk) begin
    if (start) begin
      update_keep <= 1'b1;
    end else if (writing && !(zero_re && zero_im)) begin
      update_keep <= 1'b0;
    end
  end

  // Follow the stored records only when no correction is a whole LSB before its rounding
  // A correction is below one LSB exactly when the shifted sum is 0 or -1. A larger correction is a
  // change of the channel, whose share in every angle the QR unit then takes from the signs.
  wire small_re = &delta_re || !(|delta_re);
  wire small_im = &delta_im || !(|delta_im);

  always @(posedge clk) begin
    if (start) begin
      update_follow <= 1'b1;
    end else if (writing && !(small_re && small_im)) begin
      update_follow <= 1'b0;
    end
  end

  // Buffer ownership from start to acceptance
  always @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        holding <= 1'b1;
      end else if (accepted) begin
        holding <= 1'b0;
      end
      if (writing && sum_final) begin
        done <= 1'b1;
      end else if (accepted) begin
        done <= 1'b0;
      end
    end
  end

endmodule
