// Ring node unit bench

`timescale 1ns/1ps

module ring_tb;

    localparam [31:0] IDENTIFIER = 32'h6D646574;
    localparam [3:0]  NODE = 4'd9;

    reg ring_clk = 1'b0;
    reg clk = 1'b0;
    reg ring_rst_n = 1'b0;
    reg rst_n = 1'b0;

    always #5.0 ring_clk = !ring_clk;
    always #0.4464 clk = !clk;

    // Node and core-side signals
    reg  [7:0] ring_in = 8'd0;
    reg        ring_in_frame = 1'b0;
    wire [7:0] ring_out;
    wire       ring_out_frame;
    wire       config_valid;
    wire [8:0] config_word;
    reg        count_tone = 1'b0;
    reg        count_symbol = 1'b0;
    reg        count_field = 1'b0;
    reg        count_update = 1'b0;
    reg  [1:0] count_error = 2'd0;
    reg        count_stall = 1'b0;
    wire       ring_reset;
    wire       core_reset;

    mdet_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (1'b0),
        .reset     (ring_reset)
    );

    mdet_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (1'b0),
        .reset     (core_reset)
    );

    mdet_ring dut (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .clk            (clk),
        .reset          (core_reset),
        .ring_in        (ring_in),
        .ring_in_frame  (ring_in_frame),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame),
        .ring_node_id   (NODE),
        .config_valid   (config_valid),
        .config_word    (config_word),
        .count_tone     (count_tone),
        .count_symbol   (count_symbol),
        .count_field    (count_field),
        .count_update   (count_update),
        .count_error    (count_error),
        .count_stall    (count_stall)
    );

    integer failures = 0;

    task automatic fail(input string message);
        failures = failures + 1;
        $display("FAIL at %0t: %s", $time, message);
    endtask

    // Check that the node holds its outputs low in reset
    always @(negedge ring_clk) begin
        if (ring_reset && (ring_out != 8'd0 || ring_out_frame)) fail("ring output not low in reset");
    end

    // Send one frame and check every byte one cycle later
    reg [31:0] returned;

    task automatic frame(input [7:0] command, input [7:0] address, input [31:0] data, input integer length, input reg expect_reply,
                         input [31:0] reply);
        reg [7:0] sent [0:5];
        reg [7:0] expected;
        integer i;
        sent[0] = command;
        sent[1] = address;
        for (i = 0; i < 4; i = i + 1) sent[2 + i] = data[8 * i +: 8];
        returned = 32'd0;
        // Leave one idle byte after a whole frame; a short frame is cut by the next one
        for (i = 0; i < ((length == 6) ? 7 : length); i = i + 1) begin
            if (i < length) begin
                ring_in = sent[i];
                ring_in_frame = (i == 0);
            end else begin
                ring_in = 8'd0;
                ring_in_frame = 1'b0;
            end
            @(negedge ring_clk);
            if (i < length) begin
                expected = (expect_reply && i >= 2) ? reply[8 * (i - 2) +: 8] : sent[i];
                if (i >= 2) returned[8 * (i - 2) +: 8] = ring_out;
                if (ring_out != expected || ring_out_frame != (i == 0)) begin
                    fail($sformatf("byte %0d left as %02x frame %0d, expected %02x", i, ring_out, ring_out_frame, expected));
                end
            end
        end
    endtask

    // Send bytes outside any frame, which pass unchanged and act on nothing
    task automatic loose_bytes(input [7:0] value, input integer count);
        integer i;
        for (i = 0; i < count; i = i + 1) begin
            ring_in = value ^ i[7:0];
            ring_in_frame = 1'b0;
            @(negedge ring_clk);
            if (ring_out != (value ^ i[7:0]) || ring_out_frame) fail($sformatf("loose byte left as %02x", ring_out));
        end
        ring_in = 8'd0;
    endtask

    task automatic read_register(input [7:0] address, input [31:0] value);
        $display("read register %0d, expecting %08x", address, value);
        frame({4'h0, NODE}, address, 32'hA5A5A5A5, 6, 1'b1, value);
    endtask

    task automatic write_register(input [7:0] address, input [31:0] value);
        $display("write register %0d with %08x", address, value);
        frame({4'h8, NODE}, address, value, 6, 1'b0, 32'd0);
    endtask

    // Wait until the core copy shows the given value
    task automatic expect_core_config(input [8:0] value);
        integer waited;
        waited = 0;
        while (!(config_valid && config_word == value) && waited < 40) begin
            @(negedge ring_clk);
            waited = waited + 1;
        end
        if (waited >= 40) fail($sformatf("core copy %03x valid %0d, expected %03x", config_word, config_valid, value));
        else $display("core copy %03x after %0d ring cycles", value, waited);
    endtask

    // Pulse the core-side counters
    task automatic pulse(input integer tones, input integer symbols, input integer fields, input integer updates,
                         input integer double_errors, input integer stalls);
        integer i;
        for (i = 0; i < 200; i = i + 1) begin
            @(negedge clk);
            count_tone = i < tones;
            count_symbol = i < symbols;
            count_field = i < fields;
            count_update = i < updates;
            count_error = (i < double_errors) ? 2'd2 : 2'd0;
            count_stall = i < stalls;
        end
        @(negedge clk);
        count_tone = 1'b0;
        count_symbol = 1'b0;
        count_field = 1'b0;
        count_update = 1'b0;
        count_error = 2'd0;
        count_stall = 1'b0;
    endtask

    task automatic core_reset_pulse();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
    endtask

    task automatic ring_reset_pulse();
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
    endtask

    initial begin
        // Offer frames while both domains are in reset
        repeat (3) @(negedge ring_clk);
        ring_in = 8'h5A;
        ring_in_frame = 1'b1;
        repeat (4) @(negedge ring_clk);
        ring_in = 8'd0;
        ring_in_frame = 1'b0;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // Serve a frame in the first cycle after the node leaves reset
        while (ring_reset) @(negedge ring_clk);
        $display("ring reset ended at %0t", $time);
        read_register(8'd7, IDENTIFIER);

        // Reset values and unused addresses
        read_register(8'd0, 32'h143);
        read_register(8'd8, 32'd0);
        read_register(8'd255, 32'd0);

        // Frames to other nodes pass unchanged
        $display("frames to another node");
        frame({4'h0, NODE ^ 4'd1}, 8'd7, 32'h01234567, 6, 1'b0, 32'd0);
        frame({4'h8, NODE ^ 4'd2}, 8'd0, 32'h000000FF, 6, 1'b0, 32'd0);
        frame({4'h1, NODE}, 8'd7, 32'h89ABCDEF, 6, 1'b0, 32'd0);
        frame({4'hF, NODE}, 8'd0, 32'h000000FF, 6, 1'b0, 32'd0);
        read_register(8'd0, 32'h143);

        // Write CONFIG and follow it into the core
        write_register(8'd0, 32'h000000B2);
        read_register(8'd0, 32'h0B2);
        expect_core_config(9'h0B2);

        // Writes to read-only registers are ignored
        write_register(8'd1, 32'h00000055);
        write_register(8'd9, 32'h00000055);
        read_register(8'd0, 32'h0B2);
        read_register(8'd7, IDENTIFIER);

        // A frame cut by a new frame writes nothing
        $display("abandoned write");
        frame({4'h8, NODE}, 8'd0, 32'h00000011, 4, 1'b0, 32'd0);
        read_register(8'd0, 32'h0B2);
        frame({4'h8, NODE}, 8'd0, 32'h00000011, 5, 1'b0, 32'd0);
        read_register(8'd0, 32'h0B2);

        // Count in the core and read the published values
        $display("status counters");
        pulse(100, 3, 2, 5, 4, 7);
        repeat (60) @(negedge ring_clk);
        read_register(8'd1, 32'd100);
        read_register(8'd2, 32'd3);
        read_register(8'd3, 32'd2);
        read_register(8'd4, 32'd5);
        read_register(8'd5, 32'd8);
        read_register(8'd6, 32'd7);

        // Core reset alone clears the counters and takes CONFIG again
        $display("core reset alone");
        core_reset_pulse();
        #1;
        if (config_valid) fail("core copy still valid after core reset");
        expect_core_config(9'h0B2);
        repeat (60) @(negedge ring_clk);
        read_register(8'd1, 32'd0);
        read_register(8'd5, 32'd0);
        read_register(8'd0, 32'h0B2);

        // Ring reset alone returns CONFIG and the core follows
        $display("ring reset alone");
        ring_reset_pulse();
        while (ring_reset) @(negedge ring_clk);
        read_register(8'd0, 32'h143);
        expect_core_config(9'h143);

        // Ring reset, two writes, then a core reset
        $display("ring reset, two writes, core reset");
        ring_reset_pulse();
        while (ring_reset) @(negedge ring_clk);
        write_register(8'd0, 32'h000000A1);
        write_register(8'd0, 32'h00000014);
        core_reset_pulse();
        expect_core_config(9'h014);

        // Ring reset, one write, then a core reset
        $display("ring reset, one write, core reset");
        ring_reset_pulse();
        while (ring_reset) @(negedge ring_clk);
        write_register(8'd0, 32'h00000186);
        core_reset_pulse();
        expect_core_config(9'h186);
        read_register(8'd0, 32'h186);

        // Bytes after a frame belong to no frame
        $display("bytes outside frames");
        read_register(8'd7, IDENTIFIER);
        loose_bytes(8'hC3, 12);
        write_register(8'd0, 32'h00000077);
        loose_bytes(8'h3C, 12);
        read_register(8'd0, 32'h077);

        // Frames back to back
        $display("frames back to back");
        frame({4'h0, NODE}, 8'd7, 32'd0, 6, 1'b1, IDENTIFIER);
        frame({4'h0, NODE ^ 4'd4}, 8'd7, 32'hCAFEF00D, 6, 1'b0, 32'd0);
        frame({4'h0, NODE}, 8'd0, 32'd0, 6, 1'b1, 32'h077);

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d failures", failures);
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #200000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
