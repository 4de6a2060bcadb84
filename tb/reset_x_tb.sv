// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 0.4464;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam int POWER_UP_CYCLES = 8;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 2000;
  localparam int MESSAGE_LIMIT = 5;

  // Ports
  logic clk;
  logic rst_n = 1'b1;
  logic tone_valid = 1'b0;
  wire tone_ready;
  logic [95:0] tone_data = '0;
  logic tone_train = 1'b0;
  logic tone_first = 1'b0;
  logic tone_last = 1'b0;
  wire dec_valid;
  logic dec_ready = 1'b1;
  wire [79:0] dec_data;
  wire dec_last;
  logic ring_clk;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in = '0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_frame;
  logic [3:0] ring_node_id = 4'd5;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  mdet dut (
    .tone_valid     (tone_valid),
    .tone_ready     (tone_ready),
    .tone_data      (tone_data),
    .tone_train     (tone_train),
    .tone_first     (tone_first),
    .tone_last      (tone_last),
    .clk            (clk),
    .rst_n          (rst_n),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  // Check state
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  bit core_in_reset = 1'b0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int reset_cycles = 0;
  int unknown_tone_ready = 0;
  int unknown_dec_valid = 0;
  int unknown_dec_last = 0;
  int unknown_dec_data = 0;
  int unknown_scan_out = 0;
  int unknown_ring_out = 0;
  int unknown_ring_frame = 0;
  int idle_dec_last = 0;
  int high_in_reset = 0;
  int decisions = 0;
  int ready_cycles = 0;
  int failures = 0;
  bit check_scan_out = 1'b1;

  function automatic void report(string name, int count, int cycle);
    if (count <= MESSAGE_LIMIT) begin
      $display("reset_x: %s unknown in cycle %0d after release", name, cycle);
    end
  endfunction

  // Sample the core outputs away from the clock edges
  initial forever begin
    @(negedge clk);
    // The reset asserts at the second rising edge after the pin falls, so check from the third falling edge
    if (core_in_reset) begin
      reset_cycles++;
      if (reset_cycles > 2 && (tone_ready !== 1'b0 || dec_valid !== 1'b0)) begin
        high_in_reset++;
        if (high_in_reset <= MESSAGE_LIMIT) begin
          $display("reset_x: tone_ready %b dec_valid %b in reset cycle %0d", tone_ready, dec_valid, reset_cycles);
        end
      end
    end
    if (core_checking) begin
      core_cycles++;
      if (tone_ready === 1'b1) begin
        ready_cycles++;
      end
      if ($isunknown(tone_ready)) begin
        unknown_tone_ready++;
        report("tone_ready", unknown_tone_ready, core_cycles);
      end
      if ($isunknown(dec_valid)) begin
        unknown_dec_valid++;
        report("dec_valid", unknown_dec_valid, core_cycles);
      end
      if (check_scan_out && $isunknown(scan_out)) begin
        unknown_scan_out++;
        report("scan_out", unknown_scan_out, core_cycles);
      end
      if (dec_valid === 1'b1) begin
        decisions++;
        if ($isunknown(dec_last)) begin
          unknown_dec_last++;
          report("dec_last", unknown_dec_last, core_cycles);
        end
        if ($isunknown(dec_data)) begin
          unknown_dec_data++;
          report("dec_data", unknown_dec_data, core_cycles);
        end
      end else if ($isunknown(dec_last)) begin
        idle_dec_last++;
      end
    end
  end

  // Sample the ring outputs away from the ring clock edges
  initial forever begin
    @(negedge ring_clk);
    if (ring_checking) begin
      ring_cycles++;
      if ($isunknown(ring_out)) begin
        unknown_ring_out++;
        report("ring_out", unknown_ring_out, ring_cycles);
      end
      if ($isunknown(ring_out_frame)) begin
        unknown_ring_frame++;
        report("ring_out_frame", unknown_ring_frame, ring_cycles);
      end
    end
  end

  // Hold the core reset for the minimum number of clock edges
  task automatic core_reset();
    #(CLK_HALF_NS / 3.0);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_HALF_NS / 2.0);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_checking = 1'b1;
    $display("reset_x: rst_n released at %0.3f ns", $realtime);

    // Offer beats without tone_first, which the block takes and drops
    tone_valid = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    core_checking = 1'b0;
  endtask

  // Hold the ring reset for the minimum number of ring clock edges
  task automatic ring_reset();
    #(RING_HALF_NS / 3.0);
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #(RING_HALF_NS / 2.0);
    ring_rst_n = 1'b1;
    ring_checking = 1'b1;
    $display("reset_x: ring_rst_n released at %0.3f ns", $realtime);
  endtask

  initial begin
    $display("reset_x: started");
    if ($test$plusargs("scan_out_unchecked")) begin
      check_scan_out = 1'b0;
      $display("reset_x: scan_out not checked");
    end

    // Run both clocks before the reset
    repeat (POWER_UP_CYCLES) @(posedge clk);
    $display("reset_x: clocks running, tone_ready %b dec_valid %b ring_out_frame %b", tone_ready, dec_valid, ring_out_frame);

    // Assert both resets for their minimum length
    @(posedge clk);
    $display("reset_x: asserting rst_n for %0d clk cycles and ring_rst_n for %0d ring_clk cycles", RESET_CYCLES, RESET_CYCLES);
    fork
      core_reset();
      ring_reset();
    join
    ring_checking = 1'b0;
    @(negedge clk);

    $display("reset_x: checked %0d clk cycles and %0d ring_clk cycles after release, tone_ready high in %0d", core_cycles, ring_cycles, ready_cycles);
    $display("reset_x: unknown cycles: tone_ready %0d, dec_valid %0d, dec_last %0d, dec_data %0d (of %0d valid), scan_out %0d, ring_out %0d, ring_out_frame %0d",
             unknown_tone_ready, unknown_dec_valid, unknown_dec_last, unknown_dec_data, decisions,
             unknown_scan_out, unknown_ring_out, unknown_ring_frame);
    if (idle_dec_last > 0) begin
      $display("reset_x: note: dec_last unknown in %0d cycles with dec_valid low", idle_dec_last);
    end
    failures = unknown_tone_ready + unknown_dec_valid + unknown_dec_last + unknown_dec_data
             + unknown_scan_out + unknown_ring_out + unknown_ring_frame + high_in_reset;
    if (core_cycles != CHECK_CYCLES || ring_cycles == 0) begin
      failures++;
    end
    if (failures == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL, %0d bad samples", failures);
      $error("reset_x: outputs unknown after reset");
    end
    $finish;
  end

endmodule
