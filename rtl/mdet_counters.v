// Status counters

module mdet_counters (
    input  wire         clk,
    input  wire         reset,
    input  wire         count_tone,
    input  wire         count_symbol,
    input  wire         count_field,
    input  wire         count_update,
    input  wire [1:0]   count_error,
    input  wire         count_stall,
    output wire [191:0] counters
);

    reg [31:0] tones;
    reg [31:0] symbols;
    reg [31:0] fields;
    reg [31:0] updates;
    reg [31:0] errors;
    reg [31:0] stalls;

    // Count the events, wrapping at 32 bits
    always @(posedge clk) begin
        if (reset) begin
            tones <= 32'd0;
            symbols <= 32'd0;
            fields <= 32'd0;
            updates <= 32'd0;
            errors <= 32'd0;
            stalls <= 32'd0;
        end else begin
            tones <= tones + {31'd0, count_tone};
            symbols <= symbols + {31'd0, count_symbol};
            fields <= fields + {31'd0, count_field};
            updates <= updates + {31'd0, count_update};
            errors <= errors + {30'd0, count_error};
            stalls <= stalls + {31'd0, count_stall};
        end
    end

    assign counters = {stalls, errors, updates, fields, symbols, tones};

endmodule
