// Sorted QR unit

module mdet_qr (
  input  wire         clk,
  input  wire         reset,

  input  wire         train_valid,
  output wire         train_ready,
  input  wire [9:0]   train_index,
  input  wire [383:0] train_h,
  output wire         train_pending,

  input  wire         update_valid,
  output wire         update_ready,
  input  wire [9:0]   update_index,
  input  wire [383:0] update_h,

  input  wire         rebuild_valid,
  output wire         rebuild_ready,
  input  wire [383:0] rebuild_word,
  output wire         rebuilt_valid,
  output reg  [383:0] rebuilt_h,

  output reg          write_valid,
  input  wire         write_ready,
  output reg  [9:0]   write_index,
  output reg  [383:0] write_word,
  output reg          write_tracker,
  output wire         update_written
);

  localparam SLOT = 12;
  localparam LANES = 6;
  localparam ELEMENTS = 32;
  localparam ANGLES = 16;
  localparam LATENCY = 7;

  localparam [1:0] VECTOR = 2'd0;
  localparam [1:0] ROTATE = 2'd1;
  localparam [1:0] INVERSE = 2'd2;
  localparam KIND_VECTOR = 0;
  localparam KIND_INVERSE = 2;

  localparam [1:0] TRAINING = 2'd0;
  localparam [1:0] UPDATE = 2'd1;
  localparam [1:0] REBUILD = 2'd2;

  // The reverse schedule uses a lane slot of the forward schedule only at the same issue cycle, so
  // any mix of jobs, one per slot, never puts two operations on a lane in the same cycle.
  localparam FORWARD_OPS = 64;
  localparam REBUILD_OPS = 64;
  localparam FORWARD_END = 80;
  localparam REBUILD_END = 80;

  // Forward schedule: kind, lane, issue cycle, u and v elements, angle, final writes
  function [27:0] forward_op;
    input integer n;
    begin
      case (n)
         0: forward_op = {VECTOR, 3'd0, 7'd0 , 5'd0 , 5'd1 , 4'd0 , 2'b00};
         1: forward_op = {VECTOR, 3'd1, 7'd0 , 5'd8 , 5'd9 , 4'd1 , 2'b00};
         2: forward_op = {VECTOR, 3'd2, 7'd0 , 5'd16, 5'd17, 4'd2 , 2'b00};
         3: forward_op = {VECTOR, 3'd3, 7'd0 , 5'd24, 5'd25, 4'd3 , 2'b00};
         4: forward_op = {ROTATE, 3'd0, 7'd7 , 5'd2 , 5'd3 , 4'd0 , 2'b00};
         5: forward_op = {ROTATE, 3'd1, 7'd7 , 5'd10, 5'd11, 4'd1 , 2'b00};
         6: forward_op = {ROTATE, 3'd2, 7'd7 , 5'd18, 5'd19, 4'd2 , 2'b00};
         7: forward_op = {ROTATE, 3'd3, 7'd7 , 5'd26, 5'd27, 4'd3 , 2'b00};
         8: forward_op = {VECTOR, 3'd4, 7'd7 , 5'd0 , 5'd8 , 4'd4 , 2'b00};
         9: forward_op = {VECTOR, 3'd5, 7'd7 , 5'd16, 5'd24, 4'd5 , 2'b00};
        10: forward_op = {ROTATE, 3'd0, 7'd8 , 5'd4 , 5'd5 , 4'd0 , 2'b00};
        11: forward_op = {ROTATE, 3'd1, 7'd8 , 5'd12, 5'd13, 4'd1 , 2'b00};
        12: forward_op = {ROTATE, 3'd2, 7'd8 , 5'd20, 5'd21, 4'd2 , 2'b00};
        13: forward_op = {ROTATE, 3'd3, 7'd8 , 5'd28, 5'd29, 4'd3 , 2'b00};
        14: forward_op = {ROTATE, 3'd4, 7'd8 , 5'd6 , 5'd7 , 4'd0 , 2'b00};
        15: forward_op = {ROTATE, 3'd5, 7'd8 , 5'd14, 5'd15, 4'd1 , 2'b00};
        16: forward_op = {ROTATE, 3'd0, 7'd9 , 5'd22, 5'd23, 4'd2 , 2'b00};
        17: forward_op = {ROTATE, 3'd1, 7'd9 , 5'd30, 5'd31, 4'd3 , 2'b00};
        18: forward_op = {ROTATE, 3'd0, 7'd14, 5'd2 , 5'd10, 4'd4 , 2'b00};
        19: forward_op = {ROTATE, 3'd1, 7'd14, 5'd3 , 5'd11, 4'd4 , 2'b00};
        20: forward_op = {ROTATE, 3'd2, 7'd14, 5'd18, 5'd26, 4'd5 , 2'b00};
        21: forward_op = {ROTATE, 3'd3, 7'd14, 5'd19, 5'd27, 4'd5 , 2'b00};
        22: forward_op = {VECTOR, 3'd4, 7'd14, 5'd0 , 5'd16, 4'd6 , 2'b10};
        23: forward_op = {ROTATE, 3'd0, 7'd15, 5'd4 , 5'd12, 4'd4 , 2'b00};
        24: forward_op = {ROTATE, 3'd1, 7'd15, 5'd5 , 5'd13, 4'd4 , 2'b00};
        25: forward_op = {ROTATE, 3'd2, 7'd15, 5'd20, 5'd28, 4'd5 , 2'b00};
        26: forward_op = {ROTATE, 3'd3, 7'd15, 5'd21, 5'd29, 4'd5 , 2'b00};
        27: forward_op = {ROTATE, 3'd4, 7'd15, 5'd6 , 5'd14, 4'd4 , 2'b00};
        28: forward_op = {ROTATE, 3'd5, 7'd15, 5'd7 , 5'd15, 4'd4 , 2'b00};
        29: forward_op = {ROTATE, 3'd0, 7'd16, 5'd22, 5'd30, 4'd5 , 2'b00};
        30: forward_op = {ROTATE, 3'd1, 7'd16, 5'd23, 5'd31, 4'd5 , 2'b00};
        31: forward_op = {ROTATE, 3'd2, 7'd21, 5'd2 , 5'd18, 4'd6 , 2'b10};
        32: forward_op = {ROTATE, 3'd3, 7'd21, 5'd3 , 5'd19, 4'd6 , 2'b10};
        33: forward_op = {VECTOR, 3'd4, 7'd21, 5'd10, 5'd11, 4'd7 , 2'b00};
        34: forward_op = {VECTOR, 3'd5, 7'd21, 5'd26, 5'd27, 4'd9 , 2'b00};
        35: forward_op = {ROTATE, 3'd0, 7'd22, 5'd4 , 5'd20, 4'd6 , 2'b10};
        36: forward_op = {ROTATE, 3'd1, 7'd22, 5'd5 , 5'd21, 4'd6 , 2'b10};
        37: forward_op = {ROTATE, 3'd0, 7'd23, 5'd6 , 5'd22, 4'd6 , 2'b10};
        38: forward_op = {ROTATE, 3'd1, 7'd23, 5'd7 , 5'd23, 4'd6 , 2'b10};
        39: forward_op = {ROTATE, 3'd2, 7'd28, 5'd12, 5'd13, 4'd7 , 2'b00};
        40: forward_op = {VECTOR, 3'd3, 7'd28, 5'd18, 5'd19, 4'd8 , 2'b00};
        41: forward_op = {ROTATE, 3'd4, 7'd28, 5'd28, 5'd29, 4'd9 , 2'b00};
        42: forward_op = {VECTOR, 3'd5, 7'd28, 5'd10, 5'd26, 4'd10, 2'b00};
        43: forward_op = {ROTATE, 3'd0, 7'd29, 5'd14, 5'd15, 4'd7 , 2'b00};
        44: forward_op = {ROTATE, 3'd1, 7'd29, 5'd30, 5'd31, 4'd9 , 2'b00};
        45: forward_op = {ROTATE, 3'd2, 7'd35, 5'd20, 5'd21, 4'd8 , 2'b00};
        46: forward_op = {ROTATE, 3'd3, 7'd35, 5'd12, 5'd28, 4'd10, 2'b00};
        47: forward_op = {ROTATE, 3'd4, 7'd35, 5'd13, 5'd29, 4'd10, 2'b00};
        48: forward_op = {VECTOR, 3'd5, 7'd35, 5'd10, 5'd18, 4'd11, 2'b10};
        49: forward_op = {ROTATE, 3'd4, 7'd36, 5'd22, 5'd23, 4'd8 , 2'b00};
        50: forward_op = {ROTATE, 3'd5, 7'd36, 5'd14, 5'd30, 4'd10, 2'b00};
        51: forward_op = {ROTATE, 3'd0, 7'd37, 5'd15, 5'd31, 4'd10, 2'b00};
        52: forward_op = {ROTATE, 3'd0, 7'd42, 5'd12, 5'd20, 4'd11, 2'b10};
        53: forward_op = {ROTATE, 3'd1, 7'd42, 5'd13, 5'd21, 4'd11, 2'b10};
        54: forward_op = {VECTOR, 3'd2, 7'd42, 5'd28, 5'd29, 4'd13, 2'b00};
        55: forward_op = {ROTATE, 3'd2, 7'd46, 5'd14, 5'd22, 4'd11, 2'b10};
        56: forward_op = {ROTATE, 3'd3, 7'd46, 5'd15, 5'd23, 4'd11, 2'b10};
        57: forward_op = {VECTOR, 3'd1, 7'd49, 5'd20, 5'd21, 4'd12, 2'b00};
        58: forward_op = {ROTATE, 3'd2, 7'd49, 5'd30, 5'd31, 4'd13, 2'b00};
        59: forward_op = {ROTATE, 3'd4, 7'd58, 5'd22, 5'd23, 4'd12, 2'b00};
        60: forward_op = {VECTOR, 3'd5, 7'd58, 5'd20, 5'd28, 4'd14, 2'b10};
        61: forward_op = {ROTATE, 3'd2, 7'd65, 5'd22, 5'd30, 4'd14, 2'b10};
        62: forward_op = {ROTATE, 3'd3, 7'd65, 5'd23, 5'd31, 4'd14, 2'b10};
        63: forward_op = {VECTOR, 3'd3, 7'd73, 5'd30, 5'd31, 4'd15, 2'b10};
        default: forward_op = 28'd0;
      endcase
    end
  endfunction

  // Reverse schedule
  function [27:0] rebuild_op;
    input integer n;
    begin
      case (n)
         0: rebuild_op = {INVERSE, 3'd0, 7'd0 , 5'd30, 5'd31, 4'd15, 2'b00};
         1: rebuild_op = {INVERSE, 3'd1, 7'd0 , 5'd20, 5'd28, 4'd14, 2'b00};
         2: rebuild_op = {INVERSE, 3'd2, 7'd0 , 5'd10, 5'd18, 4'd11, 2'b00};
         3: rebuild_op = {INVERSE, 3'd3, 7'd0 , 5'd0 , 5'd16, 4'd6 , 2'b00};
         4: rebuild_op = {INVERSE, 3'd0, 7'd7 , 5'd22, 5'd30, 4'd14, 2'b00};
         5: rebuild_op = {INVERSE, 3'd1, 7'd7 , 5'd23, 5'd31, 4'd14, 2'b00};
         6: rebuild_op = {INVERSE, 3'd2, 7'd7 , 5'd20, 5'd21, 4'd12, 2'b00};
         7: rebuild_op = {INVERSE, 3'd3, 7'd7 , 5'd28, 5'd29, 4'd13, 2'b00};
         8: rebuild_op = {INVERSE, 3'd4, 7'd7 , 5'd10, 5'd26, 4'd10, 2'b00};
         9: rebuild_op = {INVERSE, 3'd5, 7'd7 , 5'd18, 5'd19, 4'd8 , 2'b00};
        10: rebuild_op = {INVERSE, 3'd0, 7'd8 , 5'd16, 5'd24, 4'd5 , 2'b00};
        11: rebuild_op = {INVERSE, 3'd1, 7'd8 , 5'd0 , 5'd8 , 4'd4 , 2'b00};
        12: rebuild_op = {INVERSE, 3'd0, 7'd14, 5'd22, 5'd23, 4'd12, 2'b00};
        13: rebuild_op = {INVERSE, 3'd1, 7'd14, 5'd30, 5'd31, 4'd13, 2'b00};
        14: rebuild_op = {INVERSE, 3'd2, 7'd14, 5'd12, 5'd20, 4'd11, 2'b00};
        15: rebuild_op = {INVERSE, 3'd3, 7'd14, 5'd13, 5'd21, 4'd11, 2'b00};
        16: rebuild_op = {INVERSE, 3'd4, 7'd14, 5'd26, 5'd27, 4'd9 , 2'b00};
        17: rebuild_op = {INVERSE, 3'd5, 7'd14, 5'd10, 5'd11, 4'd7 , 2'b00};
        18: rebuild_op = {INVERSE, 3'd0, 7'd15, 5'd2 , 5'd18, 4'd6 , 2'b00};
        19: rebuild_op = {INVERSE, 3'd1, 7'd15, 5'd3 , 5'd19, 4'd6 , 2'b00};
        20: rebuild_op = {INVERSE, 3'd2, 7'd15, 5'd24, 5'd25, 4'd3 , 2'b11};
        21: rebuild_op = {INVERSE, 3'd3, 7'd15, 5'd16, 5'd17, 4'd2 , 2'b11};
        22: rebuild_op = {INVERSE, 3'd4, 7'd15, 5'd8 , 5'd9 , 4'd1 , 2'b11};
        23: rebuild_op = {INVERSE, 3'd5, 7'd15, 5'd0 , 5'd1 , 4'd0 , 2'b11};
        24: rebuild_op = {INVERSE, 3'd2, 7'd21, 5'd14, 5'd22, 4'd11, 2'b00};
        25: rebuild_op = {INVERSE, 3'd3, 7'd21, 5'd15, 5'd23, 4'd11, 2'b00};
        26: rebuild_op = {INVERSE, 3'd4, 7'd21, 5'd12, 5'd28, 4'd10, 2'b00};
        27: rebuild_op = {INVERSE, 3'd5, 7'd21, 5'd13, 5'd29, 4'd10, 2'b00};
        28: rebuild_op = {INVERSE, 3'd0, 7'd22, 5'd20, 5'd21, 4'd8 , 2'b00};
        29: rebuild_op = {INVERSE, 3'd1, 7'd22, 5'd18, 5'd26, 4'd5 , 2'b00};
        30: rebuild_op = {INVERSE, 3'd0, 7'd23, 5'd19, 5'd27, 4'd5 , 2'b00};
        31: rebuild_op = {INVERSE, 3'd1, 7'd23, 5'd2 , 5'd10, 4'd4 , 2'b00};
        32: rebuild_op = {INVERSE, 3'd4, 7'd25, 5'd3 , 5'd11, 4'd4 , 2'b00};
        33: rebuild_op = {INVERSE, 3'd2, 7'd28, 5'd14, 5'd30, 4'd10, 2'b00};
        34: rebuild_op = {INVERSE, 3'd3, 7'd28, 5'd15, 5'd31, 4'd10, 2'b00};
        35: rebuild_op = {INVERSE, 3'd4, 7'd28, 5'd22, 5'd23, 4'd8 , 2'b00};
        36: rebuild_op = {INVERSE, 3'd5, 7'd28, 5'd28, 5'd29, 4'd9 , 2'b00};
        37: rebuild_op = {INVERSE, 3'd0, 7'd29, 5'd12, 5'd13, 4'd7 , 2'b00};
        38: rebuild_op = {INVERSE, 3'd1, 7'd29, 5'd4 , 5'd20, 4'd6 , 2'b00};
        39: rebuild_op = {INVERSE, 3'd4, 7'd29, 5'd5 , 5'd21, 4'd6 , 2'b00};
        40: rebuild_op = {INVERSE, 3'd3, 7'd30, 5'd26, 5'd27, 4'd3 , 2'b11};
        41: rebuild_op = {INVERSE, 3'd4, 7'd30, 5'd18, 5'd19, 4'd2 , 2'b11};
        42: rebuild_op = {INVERSE, 3'd2, 7'd35, 5'd30, 5'd31, 4'd9 , 2'b00};
        43: rebuild_op = {INVERSE, 3'd3, 7'd35, 5'd14, 5'd15, 4'd7 , 2'b00};
        44: rebuild_op = {INVERSE, 3'd4, 7'd35, 5'd6 , 5'd22, 4'd6 , 2'b00};
        45: rebuild_op = {INVERSE, 3'd5, 7'd35, 5'd7 , 5'd23, 4'd6 , 2'b00};
        46: rebuild_op = {INVERSE, 3'd4, 7'd36, 5'd20, 5'd28, 4'd5 , 2'b00};
        47: rebuild_op = {INVERSE, 3'd5, 7'd36, 5'd21, 5'd29, 4'd5 , 2'b00};
        48: rebuild_op = {INVERSE, 3'd0, 7'd37, 5'd4 , 5'd12, 4'd4 , 2'b00};
        49: rebuild_op = {INVERSE, 3'd5, 7'd37, 5'd5 , 5'd13, 4'd4 , 2'b00};
        50: rebuild_op = {INVERSE, 3'd5, 7'd41, 5'd10, 5'd11, 4'd1 , 2'b11};
        51: rebuild_op = {INVERSE, 3'd0, 7'd42, 5'd22, 5'd30, 4'd5 , 2'b00};
        52: rebuild_op = {INVERSE, 3'd1, 7'd42, 5'd23, 5'd31, 4'd5 , 2'b00};
        53: rebuild_op = {INVERSE, 3'd2, 7'd42, 5'd6 , 5'd14, 4'd4 , 2'b00};
        54: rebuild_op = {INVERSE, 3'd5, 7'd42, 5'd7 , 5'd15, 4'd4 , 2'b00};
        55: rebuild_op = {INVERSE, 3'd2, 7'd46, 5'd28, 5'd29, 4'd3 , 2'b11};
        56: rebuild_op = {INVERSE, 3'd3, 7'd46, 5'd20, 5'd21, 4'd2 , 2'b11};
        57: rebuild_op = {INVERSE, 3'd1, 7'd49, 5'd30, 5'd31, 4'd3 , 2'b11};
        58: rebuild_op = {INVERSE, 3'd2, 7'd49, 5'd22, 5'd23, 4'd2 , 2'b11};
        59: rebuild_op = {INVERSE, 3'd4, 7'd58, 5'd12, 5'd13, 4'd1 , 2'b11};
        60: rebuild_op = {INVERSE, 3'd5, 7'd58, 5'd14, 5'd15, 4'd1 , 2'b11};
        61: rebuild_op = {INVERSE, 3'd2, 7'd65, 5'd2 , 5'd3 , 4'd0 , 2'b11};
        62: rebuild_op = {INVERSE, 3'd3, 7'd65, 5'd4 , 5'd5 , 4'd0 , 2'b11};
        63: rebuild_op = {INVERSE, 3'd3, 7'd73, 5'd6 , 5'd7 , 4'd0 , 2'b11};
        default: rebuild_op = 28'd0;
      endcase
    end
  endfunction

  // Last age that reads each element; first and last age that hold each result
  function [11:0] element_span;
    input integer e;
    begin
      case (e)
         0: element_span = {4'd1, 4'd1, 4'd6};
         1: element_span = {4'd1, 4'd1, 4'd6};
         2: element_span = {4'd5, 4'd2, 4'd6};
         3: element_span = {4'd5, 4'd2, 4'd6};
         4: element_span = {4'd5, 4'd2, 4'd6};
         5: element_span = {4'd5, 4'd2, 4'd6};
         6: element_span = {4'd6, 4'd2, 4'd6};
         7: element_span = {4'd6, 4'd2, 4'd6};
         8: element_span = {4'd1, 4'd1, 4'd6};
         9: element_span = {4'd1, 4'd1, 4'd6};
        10: element_span = {4'd3, 4'd3, 4'd6};
        11: element_span = {4'd3, 4'd4, 4'd6};
        12: element_span = {4'd4, 4'd4, 4'd6};
        13: element_span = {4'd4, 4'd4, 4'd6};
        14: element_span = {4'd4, 4'd4, 4'd6};
        15: element_span = {4'd4, 4'd4, 4'd6};
        16: element_span = {4'd1, 4'd1, 4'd6};
        17: element_span = {4'd1, 4'd1, 4'd6};
        18: element_span = {4'd2, 4'd3, 4'd6};
        19: element_span = {4'd2, 4'd3, 4'd6};
        20: element_span = {4'd4, 4'd4, 4'd6};
        21: element_span = {4'd4, 4'd4, 4'd6};
        22: element_span = {4'd5, 4'd4, 4'd6};
        23: element_span = {4'd5, 4'd4, 4'd6};
        24: element_span = {4'd1, 4'd1, 4'd6};
        25: element_span = {4'd1, 4'd1, 4'd6};
        26: element_span = {4'd2, 4'd3, 4'd6};
        27: element_span = {4'd2, 4'd3, 4'd6};
        28: element_span = {4'd4, 4'd4, 4'd6};
        29: element_span = {4'd3, 4'd4, 4'd6};
        30: element_span = {4'd6, 4'd4, 4'd6};
        31: element_span = {4'd6, 4'd4, 4'd6};
        default: element_span = 12'd0;
      endcase
    end
  endfunction

  localparam OPS = FORWARD_OPS + REBUILD_OPS;
  localparam LAST_END = (FORWARD_END > REBUILD_END) ? FORWARD_END : REBUILD_END;
  localparam AGES = LAST_END / SLOT + 1;
  localparam FORWARD_AGE = FORWARD_END / SLOT;
  localparam FORWARD_PHASE = FORWARD_END % SLOT;
  localparam REBUILD_AGE = REBUILD_END / SLOT;
  localparam REBUILD_PHASE = REBUILD_END % SLOT;

  // Column order of a stored order code
  function [7:0] order_of_code;
    input [4:0] code;
    begin
      case (code)
        5'd0 : order_of_code = {2'd3, 2'd2, 2'd1, 2'd0};
        5'd1 : order_of_code = {2'd2, 2'd3, 2'd1, 2'd0};
        5'd2 : order_of_code = {2'd3, 2'd1, 2'd2, 2'd0};
        5'd3 : order_of_code = {2'd1, 2'd3, 2'd2, 2'd0};
        5'd4 : order_of_code = {2'd2, 2'd1, 2'd3, 2'd0};
        5'd5 : order_of_code = {2'd1, 2'd2, 2'd3, 2'd0};
        5'd6 : order_of_code = {2'd3, 2'd2, 2'd0, 2'd1};
        5'd7 : order_of_code = {2'd2, 2'd3, 2'd0, 2'd1};
        5'd8 : order_of_code = {2'd3, 2'd0, 2'd2, 2'd1};
        5'd9 : order_of_code = {2'd0, 2'd3, 2'd2, 2'd1};
        5'd10: order_of_code = {2'd2, 2'd0, 2'd3, 2'd1};
        5'd11: order_of_code = {2'd0, 2'd2, 2'd3, 2'd1};
        5'd12: order_of_code = {2'd3, 2'd1, 2'd0, 2'd2};
        5'd13: order_of_code = {2'd1, 2'd3, 2'd0, 2'd2};
        5'd14: order_of_code = {2'd3, 2'd0, 2'd1, 2'd2};
        5'd15: order_of_code = {2'd0, 2'd3, 2'd1, 2'd2};
        5'd16: order_of_code = {2'd1, 2'd0, 2'd3, 2'd2};
        5'd17: order_of_code = {2'd0, 2'd1, 2'd3, 2'd2};
        5'd18: order_of_code = {2'd2, 2'd1, 2'd0, 2'd3};
        5'd19: order_of_code = {2'd1, 2'd2, 2'd0, 2'd3};
        5'd20: order_of_code = {2'd2, 2'd0, 2'd1, 2'd3};
        5'd21: order_of_code = {2'd0, 2'd2, 2'd1, 2'd3};
        5'd22: order_of_code = {2'd1, 2'd0, 2'd2, 2'd3};
        5'd23: order_of_code = {2'd0, 2'd1, 2'd2, 2'd3};
        default: order_of_code = 8'd0;
      endcase
    end
  endfunction

  // Operation fields; operations of the reverse schedule follow the forward ones
  function [27:0] schedule_op;
    input integer n;
    begin
      if (n < FORWARD_OPS) begin
        schedule_op = forward_op(n);
      end else begin
        schedule_op = rebuild_op(n - FORWARD_OPS);
      end
    end
  endfunction

  // Field of an operation, as an integer
  function integer op_field;
    input integer n;
    input integer low;
    input integer width;
    reg [27:0] op;
    begin
      op = schedule_op(n);
      op_field = {4'd0, op >> low} & ((1 << width) - 1);
    end
  endfunction

  function integer op_kind;
    input integer n;
    begin
      op_kind = op_field(n, 26, 2);
    end
  endfunction

  function integer op_lane;
    input integer n;
    begin
      op_lane = op_field(n, 23, 3);
    end
  endfunction

  function integer op_issue;
    input integer n;
    begin
      op_issue = op_field(n, 16, 7);
    end
  endfunction

  function integer op_u;
    input integer n;
    begin
      op_u = op_field(n, 11, 5);
    end
  endfunction

  function integer op_v;
    input integer n;
    begin
      op_v = op_field(n, 6, 5);
    end
  endfunction

  function integer op_angle;
    input integer n;
    begin
      op_angle = op_field(n, 2, 4);
    end
  endfunction

  // Element number of row r, column c, part p
  function integer element;
    input integer r;
    input integer c;
    input integer p;
    begin
      element = (r * 4 + c) * 2 + p;
    end
  endfunction

  // Ages of an element: last read, first result, last result
  function integer span_field;
    input integer e;
    input integer low;
    reg [11:0] span;
    begin
      span = element_span(e);
      span_field = {20'd0, span >> low} & 15;
    end
  endfunction

  // Writers of each register: count at [31:28], operation i at [7i +: 7]
  // No register takes more than four writers in one age with the schedules above.
  function [32*ELEMENTS*AGES-1:0] writer_table;
    input integer finals;
    integer n;
    integer age;
    integer entry;
    integer count;
    begin
      writer_table = 0;
      for (n = 0; n < OPS; n = n + 1) begin
        age = (op_issue(n) + LATENCY) / SLOT;
        if (finals == 0 || op_field(n, 1, 1) != 0) begin
          entry = 32 * (age * ELEMENTS + op_u(n));
          count = {28'd0, writer_table[entry + 28 +: 4]};
          writer_table[entry + 7 * count +: 7] = n[6:0];
          writer_table[entry + 28 +: 4] = count[3:0] + 4'd1;
        end
        if (op_kind(n) != KIND_VECTOR && (finals == 0 || op_field(n, 0, 1) != 0)) begin
          entry = 32 * (age * ELEMENTS + op_v(n));
          count = {28'd0, writer_table[entry + 28 +: 4]};
          writer_table[entry + 7 * count +: 7] = n[6:0];
          writer_table[entry + 28 +: 4] = count[3:0] + 4'd1;
        end
      end
    end
  endfunction

  // Vectoring operations landing each record: count at [15:14], operation i at [7i +: 7]
  function [16*ANGLES*AGES-1:0] recorder_table;
    input integer unused;
    integer n;
    integer age;
    integer entry;
    integer count;
    begin
      recorder_table = 0;
      for (n = 0; n < OPS; n = n + 1) begin
        if (op_kind(n) == KIND_VECTOR) begin
          age = (op_issue(n) + LATENCY) / SLOT;
          entry = 16 * (age * ANGLES + op_angle(n));
          count = {30'd0, recorder_table[entry + 14 +: 2]};
          recorder_table[entry + 7 * count +: 7] = n[6:0];
          recorder_table[entry + 14 +: 2] = count[1:0] + 2'd1;
        end
      end
    end
  endfunction

  // Operations of each lane: count at [255:248], operation i at [7i +: 7]
  function [256*LANES-1:0] lane_table;
    input integer unused;
    integer n;
    integer entry;
    integer count;
    begin
      lane_table = 0;
      for (n = 0; n < OPS; n = n + 1) begin
        entry = 256 * op_lane(n);
        count = {24'd0, lane_table[entry + 248 +: 8]};
        lane_table[entry + 7 * count +: 7] = n[6:0];
        lane_table[entry + 248 +: 8] = count[7:0] + 8'd1;
      end
    end
  endfunction

  // Lanes that land a final value through v
  function integer lane_rounds_v;
    input integer lane;
    integer n;
    begin
      lane_rounds_v = 0;
      for (n = 0; n < OPS; n = n + 1) begin
        if (op_lane(n) == lane && op_field(n, 0, 1) != 0) begin
          lane_rounds_v = 1;
        end
      end
    end
  endfunction

  // Position of a lane's rounded v in its bus
  function integer rounded_v_slot;
    input integer lane;
    integer l2;
    begin
      rounded_v_slot = 0;
      for (l2 = 0; l2 < lane; l2 = l2 + 1) begin
        rounded_v_slot = rounded_v_slot + lane_rounds_v(l2);
      end
    end
  endfunction

  // Bus positions of held elements and results; ages outside an element's span hold nothing
  function [10*ELEMENTS*AGES+9:0] slot_table;
    input integer results;
    integer age;
    integer e;
    integer count;
    reg held;
    begin
      slot_table = 0;
      count = 0;
      for (age = 0; age < AGES; age = age + 1) begin
        for (e = 0; e < ELEMENTS; e = e + 1) begin
          if (results != 0) begin
            held = age >= span_field(e, 4) && age <= span_field(e, 0);
          end else begin
            held = age <= span_field(e, 8);
          end
          slot_table[10 * (age * ELEMENTS + e) +: 10] = count[9:0];
          if (held) begin
            count = count + 1;
          end
        end
      end
      slot_table[10 * ELEMENTS * AGES +: 10] = count[9:0];
    end
  endfunction


  // Tables derived from the schedules
  localparam [32*ELEMENTS*AGES-1:0] WRITERS = writer_table(0);
  localparam [32*ELEMENTS*AGES-1:0] FINAL_WRITERS = writer_table(1);
  localparam [16*ANGLES*AGES-1:0]   RECORDERS = recorder_table(0);
  localparam [256*LANES-1:0]        LANE_OPS = lane_table(0);
  localparam [10*ELEMENTS*AGES+9:0] ELEMENT_SLOT = slot_table(0);
  localparam [10*ELEMENTS*AGES+9:0] RESULT_SLOT = slot_table(1);
  localparam ELEMENT_SLOTS = ELEMENT_SLOT[10*ELEMENTS*AGES +: 10];
  localparam RESULT_SLOTS = RESULT_SLOT[10*ELEMENTS*AGES +: 10];
  localparam ROUNDED_V_LANES = rounded_v_slot(LANES);

  genvar k;
  genvar e;
  genvar i;
  genvar n;
  genvar a;
  genvar l;

  integer j;

  // Slot phase
  reg  [3:0] phase;
  wire       boundary;

  assign boundary = phase == SLOT - 1;

  always @(posedge clk) begin
    if (reset) begin
      phase <= 4'd0;
    end else if (boundary) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // Request buffer
  reg          buffer_valid;
  reg  [1:0]   buffer_kind;
  reg  [9:0]   buffer_index;
  reg  [383:0] buffer_data;

  wire         order_ready;
  wire [7:0]   order;
  wire [4:0]   order_code;
  wire         buffer_leaving;
  wire         buffer_open;
  wire         take_train;
  wire         take_update;
  wire         take_rebuild;

  assign buffer_leaving = boundary && buffer_valid && (buffer_kind == REBUILD || order_ready);
  assign buffer_open = !buffer_valid || buffer_leaving;
  assign take_train = train_valid && buffer_open;
  assign take_update = update_valid && buffer_open && !train_valid;
  assign take_rebuild = rebuild_valid && buffer_open && !train_valid && !update_valid;

  assign train_ready = buffer_open;
  assign update_ready = buffer_open && !train_valid;
  assign rebuild_ready = buffer_open && !train_valid && !update_valid;

  always @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else if (take_train || take_update || take_rebuild) begin
      buffer_valid <= 1'b1;
    end else if (buffer_leaving) begin
      buffer_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take_train) begin
      buffer_kind <= TRAINING;
      buffer_index <= train_index;
      buffer_data <= train_h;
    end else if (take_update) begin
      buffer_kind <= UPDATE;
      buffer_index <= update_index;
      buffer_data <= update_h;
    end else if (take_rebuild) begin
      buffer_kind <= REBUILD;
      buffer_data <= rebuild_word;
    end
  end

  // Column norms and order of a channel
  wire [255:0] buffer_top;

  generate
    for (i = 0; i < 32; i = i + 1) begin : top_bits
      assign buffer_top[8*i +: 8] = buffer_data[12*i+4 +: 8];
    end
  endgenerate

  mdet_qr_norms ordering (
    .clk        (clk),
    .reset      (reset),
    .start      (take_train || take_update),
    .h_top      (buffer_top),
    .ready      (order_ready),
    .order      (order),
    .order_code (order_code)
  );

  // Initial elements: the sorted channel, or R of a stored word
  wire [18*ELEMENTS-1:0] load_bus;
  wire [95:0]            sorted_column [0:3];

  generate
    for (k = 0; k < 4; k = k + 1) begin : sorted
      assign sorted_column[k] = buffer_data[96*order[2*k +: 2] +: 96];
    end

    for (k = 0; k < 4; k = k + 1) begin : load_row
      for (e = 0; e < 4; e = e + 1) begin : load_column
        wire [11:0] r_re;
        wire [11:0] r_im;
        wire [11:0] part_re;
        wire [11:0] part_im;

        if (e == k) begin : diagonal
          assign r_re = buffer_data[12*k +: 12];
          assign r_im = 12'd0;
        end else if (e > k) begin : upper
          localparam PAIR = (k == 0) ? e - 1 : (k == 1) ? e + 1 : 5;
          assign r_re = buffer_data[48 + 24*PAIR +: 12];
          assign r_im = buffer_data[60 + 24*PAIR +: 12];
        end else begin : lower
          assign r_re = 12'd0;
          assign r_im = 12'd0;
        end

        assign part_re = buffer_kind == REBUILD ? r_re : sorted_column[e][24*k +: 12];
        assign part_im = buffer_kind == REBUILD ? r_im : sorted_column[e][24*k+12 +: 12];

        assign load_bus[18*element(k, e, 0) +: 18] = {{2{part_re[11]}}, part_re, 4'd0};
        assign load_bus[18*element(k, e, 1) +: 18] = {{2{part_im[11]}}, part_im, 4'd0};
      end
    end
  endgenerate

  // Job of each age
  reg        job_valid [0:AGES-1];
  reg        job_rebuild [0:AGES-1];
  reg        job_tracker [0:AGES-1];
  reg  [9:0] job_index [0:AGES-1];
  reg  [4:0] job_order [0:AGES-1];

  always @(posedge clk) begin
    if (reset) begin
      job_valid[0] <= 1'b0;
    end else if (boundary) begin
      job_valid[0] <= buffer_leaving;
    end
  end

  always @(posedge clk) begin
    if (boundary) begin
      job_rebuild[0] <= buffer_kind == REBUILD;
      job_tracker[0] <= buffer_kind == UPDATE;
      job_index[0] <= buffer_index;
      job_order[0] <= buffer_kind == REBUILD ? buffer_data[372:368] : order_code;
    end
  end

  generate
    for (k = 1; k < AGES; k = k + 1) begin : job_shift
      always @(posedge clk) begin
        if (reset) begin
          job_valid[k] <= 1'b0;
        end else if (boundary) begin
          job_valid[k] <= job_valid[k-1];
        end
      end

      always @(posedge clk) begin
        if (boundary) begin
          job_rebuild[k] <= job_rebuild[k-1];
          job_tracker[k] <= job_tracker[k-1];
          job_index[k] <= job_index[k-1];
          job_order[k] <= job_order[k-1];
        end
      end
    end
  endgenerate

  // Lane results
  wire [LANES-1:0]    lane_valid;
  wire [LANES-1:0]    lane_rebuild;
  wire [18*LANES-1:0] lane_u;
  wire [18*LANES-1:0] lane_v;
  wire [12*LANES-1:0] lane_u_rounded;
  wire [12*ROUNDED_V_LANES-1:0] lane_v_rounded;
  wire [11*LANES-1:0] lane_record;

  // State of every age
  wire [18*ELEMENT_SLOTS-1:0] element_bus;
  wire [12*RESULT_SLOTS-1:0]  result_bus;
  wire [11*ANGLES*AGES-1:0]   record_bus;

  // Issue and landing strobes of every operation
  wire [OPS-1:0] issue_hit;
  wire [OPS-1:0] land_hit;

  generate
    for (n = 0; n < OPS; n = n + 1) begin : operation
      localparam AGE = op_issue(n) / SLOT;
      localparam ISSUE_PHASE = op_issue(n) % SLOT;
      localparam LAND_PHASE = (op_issue(n) + LATENCY - 1) % SLOT;
      localparam LANE = op_lane(n);
      localparam IS_REBUILD = n >= FORWARD_OPS;

      assign issue_hit[n] = phase == ISSUE_PHASE[3:0] && job_valid[AGE] && job_rebuild[AGE] == IS_REBUILD;
      assign land_hit[n] = phase == LAND_PHASE[3:0] && lane_valid[LANE] && lane_rebuild[LANE] == IS_REBUILD;
    end
  endgenerate

  // Elements, results and records of every age
  // A job moves one age on at each slot boundary. A result lands in the age that its job holds
  // when the result is ready, so a landing at the boundary goes to the next age.
  generate
    for (k = 0; k < AGES; k = k + 1) begin : age
      for (e = 0; e < ELEMENTS; e = e + 1) begin : slot
        localparam ENTRY = k * ELEMENTS + e;

        if (k <= span_field(e, 8)) begin : held
          localparam COUNT = WRITERS[32*ENTRY + 28 +: 4];
          localparam SLOT_HERE = ELEMENT_SLOT[10*ENTRY +: 10];

          wire [COUNT:0]      hits;
          wire [18*COUNT+17:0] terms;
          wire [17:0]         shifted;
          reg  [17:0]         landed;
          reg  [17:0]         value;

          assign hits[0] = 1'b0;
          assign terms[17:0] = 18'd0;

          for (i = 0; i < COUNT; i = i + 1) begin : writer
            localparam integer OP = {25'd0, WRITERS[32*ENTRY + 7*i +: 7]};
            localparam LANE = op_lane(OP);

            assign hits[i+1] = land_hit[OP];
            if (op_u(OP) == e) begin : through_u
              assign terms[18*(i+1) +: 18] = {18{land_hit[OP]}} & lane_u[18*LANE +: 18];
            end else begin : through_v
              assign terms[18*(i+1) +: 18] = {18{land_hit[OP]}} & lane_v[18*LANE +: 18];
            end
          end

          always @* begin
            landed = 18'd0;
            for (j = 0; j <= COUNT; j = j + 1) begin
              landed = landed | terms[18*j +: 18];
            end
          end

          if (k == 0) begin : first
            assign shifted = load_bus[18*e +: 18];
          end else begin : later
            assign shifted = element_bus[18*ELEMENT_SLOT[10*(ENTRY-ELEMENTS) +: 10] +: 18];
          end

          always @(posedge clk) begin
            if (|hits) begin
              value <= landed;
            end else if (boundary) begin
              value <= shifted;
            end
          end

          assign element_bus[18*SLOT_HERE +: 18] = value;
        end

        if (k >= span_field(e, 4) && k <= span_field(e, 0)) begin : final_value
          localparam COUNT = FINAL_WRITERS[32*ENTRY + 28 +: 4];
          localparam SLOT_HERE = RESULT_SLOT[10*ENTRY +: 10];

          wire [COUNT:0]       hits;
          wire [12*COUNT+11:0] terms;
          reg  [11:0]          landed;
          reg  [11:0]          result;

          assign hits[0] = 1'b0;
          assign terms[11:0] = 12'd0;

          for (i = 0; i < COUNT; i = i + 1) begin : writer
            localparam integer OP = {25'd0, FINAL_WRITERS[32*ENTRY + 7*i +: 7]};
            localparam LANE = op_lane(OP);

            assign hits[i+1] = land_hit[OP];
            if (op_u(OP) == e) begin : through_u
              assign terms[12*(i+1) +: 12] = {12{land_hit[OP]}} & lane_u_rounded[12*LANE +: 12];
            end else begin : through_v
              assign terms[12*(i+1) +: 12] = {12{land_hit[OP]}} & lane_v_rounded[12*rounded_v_slot(LANE) +: 12];
            end
          end

          always @* begin
            landed = 12'd0;
            for (j = 0; j <= COUNT; j = j + 1) begin
              landed = landed | terms[12*j +: 12];
            end
          end

          if (k == span_field(e, 4)) begin : first
            always @(posedge clk) begin
              if (|hits) begin
                result <= landed;
              end
            end
          end else begin : later
            always @(posedge clk) begin
              if (|hits) begin
                result <= landed;
              end else if (boundary) begin
                result <= result_bus[12*RESULT_SLOT[10*(ENTRY-ELEMENTS) +: 10] +: 12];
              end
            end
          end

          assign result_bus[12*SLOT_HERE +: 12] = result;
        end
      end

      for (a = 0; a < ANGLES; a = a + 1) begin : angle
        localparam ENTRY = k * ANGLES + a;
        localparam COUNT = RECORDERS[16*ENTRY + 14 +: 2];

        wire [COUNT:0]       hits;
        wire [11*COUNT+10:0] terms;
        wire [10:0]          shifted;
        reg  [10:0]          landed;
        reg  [10:0]          record;

        assign hits[0] = 1'b0;
        assign terms[10:0] = 11'd0;

        for (i = 0; i < COUNT; i = i + 1) begin : writer
          localparam integer OP = {25'd0, RECORDERS[16*ENTRY + 7*i +: 7]};
          localparam LANE = op_lane(OP);

          assign hits[i+1] = land_hit[OP];
          assign terms[11*(i+1) +: 11] = {11{land_hit[OP]}} & lane_record[11*LANE +: 11];
        end

        always @* begin
          landed = 11'd0;
          for (j = 0; j <= COUNT; j = j + 1) begin
            landed = landed | terms[11*j +: 11];
          end
        end

        if (k == 0) begin : first
          assign shifted = buffer_data[192 + 11*a +: 11];
        end else begin : later
          assign shifted = record_bus[11*(ENTRY-ANGLES) +: 11];
        end

        always @(posedge clk) begin
          if (|hits) begin
            record <= landed;
          end else if (boundary) begin
            record <= shifted;
          end
        end

        assign record_bus[11*ENTRY +: 11] = record;
      end
    end
  endgenerate

  // CORDIC lanes and their operand selection
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      localparam COUNT = LANE_OPS[256*l + 248 +: 8];

      wire [COUNT-1:0]    takes;
      wire [COUNT-1:0]    vector_takes;
      wire [COUNT-1:0]    inverse_takes;
      wire [COUNT-1:0]    rebuild_takes;
      wire [11*COUNT-1:0] record_terms;
      wire [18*COUNT-1:0] u_terms;
      wire [18*COUNT-1:0] v_terms;
      reg  [10:0]         record;
      reg  [17:0]         u;
      reg  [17:0]         v;

      for (i = 0; i < COUNT; i = i + 1) begin : candidate
        localparam integer OP = {25'd0, LANE_OPS[256*l + 7*i +: 7]};
        localparam AGE = op_issue(OP) / SLOT;
        localparam KIND = op_kind(OP);
        localparam U_SLOT = ELEMENT_SLOT[10*(AGE*ELEMENTS + op_u(OP)) +: 10];
        localparam V_SLOT = ELEMENT_SLOT[10*(AGE*ELEMENTS + op_v(OP)) +: 10];
        localparam RECORD = AGE * ANGLES + op_angle(OP);

        assign takes[i] = issue_hit[OP];
        assign vector_takes[i] = issue_hit[OP] && KIND == KIND_VECTOR;
        assign inverse_takes[i] = issue_hit[OP] && KIND == KIND_INVERSE;
        assign rebuild_takes[i] = issue_hit[OP] && OP >= FORWARD_OPS;
        assign record_terms[11*i +: 11] = {11{issue_hit[OP] && KIND != KIND_VECTOR}} & record_bus[11*RECORD +: 11];
        assign u_terms[18*i +: 18] = {18{issue_hit[OP]}} & element_bus[18*U_SLOT +: 18];
        assign v_terms[18*i +: 18] = {18{issue_hit[OP]}} & element_bus[18*V_SLOT +: 18];
      end

      always @* begin
        record = 11'd0;
        u = 18'd0;
        v = 18'd0;
        for (j = 0; j < COUNT; j = j + 1) begin
          record = record | record_terms[11*j +: 11];
          u = u | u_terms[18*j +: 18];
          v = v | v_terms[18*j +: 18];
        end
      end

      mdet_qr_lane cordic (
        .clk            (clk),
        .reset          (reset),
        .issue_valid    (|takes),
        .issue_rebuild  (|rebuild_takes),
        .vectoring      (|vector_takes),
        .inverse        (|inverse_takes),
        .record_in      (record),
        .u_in           (u),
        .v_in           (v),
        .result_valid   (lane_valid[l]),
        .result_rebuild (lane_rebuild[l]),
        .record_out     (lane_record[11*l +: 11]),
        .u_out          (lane_u[18*l +: 18]),
        .v_out          (lane_v[18*l +: 18])
      );

      // Round results to 12 bits for R and the rebuilt channel
      wire signed [13:0] u_scaled;

      assign u_scaled = lane_u[18*l+4 +: 14];
      assign lane_u_rounded[12*l +: 12] = (u_scaled > 14'sd2047) ? 12'h7FF : (u_scaled < -14'sd2048) ? 12'h800 : u_scaled[11:0];

      if (lane_rounds_v(l) != 0) begin : round_v
        wire signed [13:0] v_scaled;

        assign v_scaled = lane_v[18*l+4 +: 14];
        assign lane_v_rounded[12*rounded_v_slot(l) +: 12] = (v_scaled > 14'sd2047) ? 12'h7FF :
                                                             (v_scaled < -14'sd2048) ? 12'h800 : v_scaled[11:0];
      end
    end
  endgenerate

  // Word of a finished channel
  wire         forward_done;
  wire [383:0] forward_word;

  assign forward_done = job_valid[FORWARD_AGE] && !job_rebuild[FORWARD_AGE] && phase == FORWARD_PHASE[3:0];

  generate
    for (k = 0; k < 4; k = k + 1) begin : word_diagonal
      assign forward_word[12*k +: 12] = result_bus[12*RESULT_SLOT[10*(FORWARD_AGE*ELEMENTS + element(k, k, 0)) +: 10] +: 12];
    end

    for (i = 0; i < 6; i = i + 1) begin : word_upper
      localparam ROW = (i < 3) ? 0 : (i < 5) ? 1 : 2;
      localparam COLUMN = (i < 3) ? i + 1 : (i < 5) ? i - 1 : 3;

      assign forward_word[48 + 24*i +: 12] = result_bus[12*RESULT_SLOT[10*(FORWARD_AGE*ELEMENTS + element(ROW, COLUMN, 0)) +: 10] +: 12];
      assign forward_word[60 + 24*i +: 12] = result_bus[12*RESULT_SLOT[10*(FORWARD_AGE*ELEMENTS + element(ROW, COLUMN, 1)) +: 10] +: 12];
    end

    for (a = 0; a < ANGLES; a = a + 1) begin : word_angle
      assign forward_word[192 + 11*a +: 11] = record_bus[11*(FORWARD_AGE*ANGLES + a) +: 11];
    end
  endgenerate

  assign forward_word[372:368] = job_order[FORWARD_AGE];
  assign forward_word[383:373] = 11'd0;

  // Store write port
  // The store takes a QR write within a slot; a word finished while the previous one still
  // waits would replace it.
  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else if (forward_done) begin
      write_valid <= 1'b1;
    end else if (write_ready) begin
      write_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (forward_done) begin
      write_index <= job_index[FORWARD_AGE];
      write_word <= forward_word;
      write_tracker <= job_tracker[FORWARD_AGE];
    end
  end

  assign update_written = write_valid && write_ready && write_tracker;

  // Rebuilt channel in stream order
  wire [7:0] rebuilt_order;

  assign rebuilt_order = order_of_code(job_order[REBUILD_AGE]);
  assign rebuilt_valid = job_valid[REBUILD_AGE] && job_rebuild[REBUILD_AGE] && phase == REBUILD_PHASE[3:0];

  wire [95:0] rebuilt_column [0:3];

  generate
    for (k = 0; k < 4; k = k + 1) begin : rebuilt_sorted
      for (i = 0; i < 4; i = i + 1) begin : row
        assign rebuilt_column[k][24*i +: 12] = result_bus[12*RESULT_SLOT[10*(REBUILD_AGE*ELEMENTS + element(i, k, 0)) +: 10] +: 12];
        assign rebuilt_column[k][24*i+12 +: 12] = result_bus[12*RESULT_SLOT[10*(REBUILD_AGE*ELEMENTS + element(i, k, 1)) +: 10] +: 12];
      end
    end
  endgenerate

  // Undo the column order
  integer stream;
  integer column;

  always @* begin
    rebuilt_h = 384'd0;
    for (stream = 0; stream < 4; stream = stream + 1) begin
      for (column = 0; column < 4; column = column + 1) begin
        if (rebuilt_order[2*column +: 2] == stream[1:0]) begin
          rebuilt_h[96*stream +: 96] = rebuilt_column[column];
        end
      end
    end
  end

  // Pending training channels
  reg training_in_flight;

  always @* begin
    training_in_flight = buffer_valid && buffer_kind == TRAINING;
    for (j = 0; j < AGES; j = j + 1) begin
      if (job_valid[j] && !job_rebuild[j] && !job_tracker[j]) begin
        training_in_flight = 1'b1;
      end
    end
    if (write_valid && !write_tracker) begin
      training_in_flight = 1'b1;
    end
  end

  assign train_pending = training_in_flight;

endmodule
