// Control ring node

module mdet_ring (
    input  wire       ring_clk,
    input  wire       ring_reset,
    input  wire       clk,
    input  wire       reset,

    input  wire [7:0] ring_in,
    input  wire       ring_in_frame,
    output wire [7:0] ring_out,
    output wire       ring_out_frame,
    input  wire [3:0] ring_node_id,

    output wire       config_valid,
    output wire [8:0] config_word,

    input  wire       count_tone,
    input  wire       count_symbol,
    input  wire       count_field,
    input  wire       count_update,
    input  wire [1:0] count_error,
    input  wire       count_stall
);

    localparam [8:0]  RESET_CONFIG = 9'h143;
    localparam [31:0] IDENTIFIER = 32'h6D646574;

    // Frame position
    reg       frame_active;
    reg [2:0] byte_number;
    reg       frame_write;
    reg       frame_addressed;
    reg [7:0] register_address;
    reg [8:0] write_data;
    reg [31:0] read_data;
    reg [8:0] config_register;
    reg [7:0] out_byte;
    reg       out_frame;

    wire [191:0] core_counters;
    wire [191:0] ring_counters;

    // Number the byte on ring_in
    wire       in_frame = ring_in_frame || frame_active;
    wire [2:0] position = ring_in_frame ? 3'd0 : byte_number;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            frame_active <= 1'b0;
            byte_number <= 3'd0;
        end else if (ring_in_frame) begin
            frame_active <= 1'b1;
            byte_number <= 3'd1;
        end else if (frame_active) begin
            frame_active <= (byte_number != 3'd5);
            byte_number <= byte_number + 3'd1;
        end
    end

    // Decode the command byte
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            frame_write <= 1'b0;
            frame_addressed <= 1'b0;
        end else if (ring_in_frame) begin
            frame_write <= ring_in[7];
            frame_addressed <= (ring_in[3:0] == ring_node_id) && (ring_in[6:4] == 3'd0);
        end
    end

    // Select the register named by byte 1
    reg [31:0] register_value;

    always @(*) begin
        case (ring_in)
            8'd0: register_value = {23'd0, config_register};
            8'd1: register_value = ring_counters[31:0];
            8'd2: register_value = ring_counters[63:32];
            8'd3: register_value = ring_counters[95:64];
            8'd4: register_value = ring_counters[127:96];
            8'd5: register_value = ring_counters[159:128];
            8'd6: register_value = ring_counters[191:160];
            8'd7: register_value = IDENTIFIER;
            default: register_value = 32'd0;
        endcase
    end

    wire read_hit = in_frame && frame_addressed && !frame_write;
    wire write_hit = in_frame && frame_addressed && frame_write;
    wire replace = read_hit && (position >= 3'd2);

    // Capture the read value at byte 1 and shift it out over bytes 2 to 5
    always @(posedge ring_clk) begin
        if (read_hit && (position == 3'd1)) begin
            read_data <= register_value;
        end else if (replace) begin
            read_data <= {8'd0, read_data[31:8]};
        end
    end

    // Collect a write and apply it after byte 5
    always @(posedge ring_clk) begin
        if (write_hit && (position == 3'd1)) begin
            register_address <= ring_in;
        end
        if (write_hit && (position == 3'd2)) begin
            write_data[7:0] <= ring_in;
        end
        if (write_hit && (position == 3'd3)) begin
            write_data[8] <= ring_in[0];
        end
    end

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            config_register <= RESET_CONFIG;
        end else if (write_hit && (position == 3'd5) && (register_address == 8'd0)) begin
            config_register <= write_data;
        end
    end

    // Pass every byte on one cycle later
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            out_byte <= 8'd0;
            out_frame <= 1'b0;
        end else begin
            out_byte <= replace ? read_data[7:0] : ring_in;
            out_frame <= ring_in_frame;
        end
    end

    // Hold the outputs low from the first moment of a ring reset
    assign ring_out = out_byte & {8{!ring_reset}};
    assign ring_out_frame = out_frame && !ring_reset;

    // Cross the configuration to the core
    mdet_config_crossing u_config_crossing (
        .ring_clk     (ring_clk),
        .ring_reset   (ring_reset),
        .config_in    (config_register),
        .clk          (clk),
        .reset        (reset),
        .config_valid (config_valid),
        .config_word  (config_word)
    );

    // Count in the core and publish to the ring side
    mdet_counters u_counters (
        .clk          (clk),
        .reset        (reset),
        .count_tone   (count_tone),
        .count_symbol (count_symbol),
        .count_field  (count_field),
        .count_update (count_update),
        .count_error  (count_error),
        .count_stall  (count_stall),
        .counters     (core_counters)
    );

    mdet_counter_crossing u_counter_crossing (
        .clk          (clk),
        .reset        (reset),
        .counters_in  (core_counters),
        .ring_clk     (ring_clk),
        .ring_reset   (ring_reset),
        .counters_out (ring_counters)
    );

endmodule
