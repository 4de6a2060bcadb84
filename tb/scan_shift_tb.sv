// Scan chain shift

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 3.217;
  localparam int MARGIN_CYCLES = 256;
  localparam int PROGRESS_CYCLES = 500;
  localparam int MESSAGE_LIMIT = 3;

  // Ports
  logic clk;
  logic ring_clk;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  /* verilator lint_off UNUSEDSIGNAL */
  wire tone_ready;
  wire dec_valid;
  wire [79:0] dec_data;
  wire dec_last;
  wire [7:0] ring_out;
  wire ring_out_frame;
  /* verilator lint_on UNUSEDSIGNAL */

  mdet dut (
    .tone_valid     (1'b0),
    .tone_ready     (tone_ready),
    .tone_data      (96'd0),
    .tone_train     (1'b0),
    .tone_first     (1'b0),
    .tone_last      (1'b0),
    .clk            (clk),
    .rst_n          (rst_n),
    .dec_valid      (dec_valid),
    .dec_ready      (1'b1),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .ring_node_id   (4'd5),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain table: clock index in bit 31, inversion in bit 30, length below
  logic [31:0] chain_table [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit on_ring [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int first_known [CHAINS];
  bit unknown_start [CHAINS];
  int shift_cycles = 0;
  bit loaded = 1'b0;
  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  // Give each chain and cycle its own pseudo-random bit
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] hash;
    hash = (32'(cycle) + 32'd1) * 32'h9e37_79b1 ^ (32'(chain) + 32'd1) * 32'h85eb_ca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b_3c6d;
    hash = hash ^ (hash >> 12);
    return hash[0];
  endfunction

  // Check the chains of one clock after its edge number cycle, then drive the next bits
  function automatic void step(bit ring, int cycle);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_ring[chain] != ring) begin
        continue;
      end
      if (first_known[chain] == 0 && !$isunknown(scan_out[chain])) begin
        first_known[chain] = cycle;
      end
      if (cycle >= length[chain]) begin
        expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= MESSAGE_LIMIT) begin
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      scan_in[chain] = pattern(chain, cycle);
    end
  endfunction

  // Clocks, both at the shift rate
  initial begin
    clk = 1'b0;
    forever #(HALF_NS) clk = !clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(HALF_NS) ring_clk = !ring_clk;
  end

  // Shift the core chains
  initial begin
    wait (loaded);
    for (int cycle = 1; cycle <= shift_cycles; cycle++) begin
      @(negedge clk);
      step(1'b0, cycle);
      if (cycle % PROGRESS_CYCLES == 0) begin
        $display("scan_shift: %0d of %0d cycles shifted", cycle, shift_cycles);
      end
    end
    core_done = 1'b1;
  end

  // Shift the ring chains
  initial begin
    wait (loaded);
    for (int cycle = 1; cycle <= shift_cycles; cycle++) begin
      @(negedge ring_clk);
      step(1'b1, cycle);
    end
    ring_done = 1'b1;
  end

  initial begin
    string path;
    int file;
    int longest;
    int failures;

    // Read the chain table traced from the netlist
    longest = 0;
    failures = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL, no +chains=FILE given");
      $error("scan_shift: no chain table");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot open %s", path);
      $error("scan_shift: no chain table");
      $finish;
    end
    $fclose(file);
    chain_table = '{default: 32'hffff_ffff};
    $readmemh(path, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_table[chain][29:0]);
      inverted[chain] = chain_table[chain][30];
      on_ring[chain] = chain_table[chain][31];
      if ($isunknown(chain_table[chain]) || chain_table[chain] == 32'hffff_ffff || length[chain] == 0) begin
        $display("scan_shift: FAIL, no length for chain %0d in %s", chain, path);
        $error("scan_shift: bad chain table");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shift_cycles = longest + MARGIN_CYCLES;
    $display("scan_shift: %0d chains from %s, longest %0d, shifting %0d cycles", CHAINS, path, longest, shift_cycles);

    // Start shifting before the first clock edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    #(1.0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown_start[chain] = $isunknown(scan_out[chain]);
    end
    loaded = 1'b1;
    wait (core_done && ring_done);

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d on %s length %4d %s: first known at cycle %4d, %0d bits checked, %0d errors",
               chain, on_ring[chain] ? "ring_clk" : "clk     ", length[chain],
               inverted[chain] ? "inverting    " : "non-inverting", first_known[chain], checked[chain], errors[chain]);
      failures += errors[chain];
      if (checked[chain] == 0) begin
        failures++;
      end

      // A chain that starts unknown must turn known exactly at its length
      if (unknown_start[chain] && first_known[chain] != length[chain]) begin
        $display("scan_shift: chain %0d turned known at cycle %0d, not at its length", chain, first_known[chain]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL, %0d errors", failures);
      $error("scan_shift: chains do not shift as traced");
    end
    $finish;
  end

endmodule
