// Tracker buffer queue

module mdet_tracker_queue (
  input  wire        clk,
  input  wire        reset,

  input  wire        admit_valid,
  input  wire [9:0]  admit_index,
  input  wire [95:0] admit_y,
  input  wire [6:0]  admit_cfg,

  input  wire        decision_valid,
  input  wire [9:0]  decision_index,
  input  wire [47:0] decision_data,

  input  wire        retire,
  output wire        full,
  output wire        busy,
  output reg  [9:0]  admitted_index,

  output reg         next_valid,
  output reg  [9:0]  next_index,
  output wire [7:0]  next_address,
  input  wire        next_take,

  output wire        decided,

  input  wire        entry_request,
  input  wire [7:0]  entry_address,
  output wire        entry_grant,
  output reg         entry_valid,
  output wire [95:0] entry_y,
  output wire [47:0] entry_decisions,
  output wire [2:0]  entry_constellation,
  output wire [3:0]  entry_step
);

  // Occupancy from admission to write-back
  reg  [8:0] tail;
  reg  [8:0] head;

  assign full = tail[8] != head[8] && tail[7:0] == head[7:0];
  assign busy = tail != head;

  always @(posedge clk) begin
    if (reset) begin
      tail <= 9'd0;
      head <= 9'd0;
    end else begin
      if (admit_valid) begin
        tail <= tail + 9'd1;
      end
      if (retire) begin
        head <= head + 9'd1;
      end
    end
  end

  // Admission stage
  reg        store_valid;
  reg  [7:0] store_address;
  reg  [95:0] store_y;
  reg        index_pending;
  reg  [8:0] indexed;

  always @(posedge clk) begin
    if (reset) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= admit_valid;
    end
  end

  always @(posedge clk) begin
    store_address <= tail[7:0];
    store_y <= admit_y;
  end

  // Reset the admitted index: it is the idle value of the oldest-index export
  always @(posedge clk) begin
    if (reset) begin
      admitted_index <= 10'd0;
    end else if (admit_valid) begin
      admitted_index <= admit_index;
    end
  end

  // Configuration of tones waiting for decisions
  reg  [6:0] cfg_slot [0:7];
  reg  [2:0] cfg_write;
  reg  [2:0] cfg_read;

  always @(posedge clk) begin
    if (reset) begin
      cfg_write <= 3'd0;
      cfg_read <= 3'd0;
    end else begin
      if (admit_valid) begin
        cfg_write <= cfg_write + 3'd1;
      end
      if (decision_valid) begin
        cfg_read <= cfg_read + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (admit_valid) begin
      cfg_slot[cfg_write] <= admit_cfg;
    end
  end

  // Decision stage
  reg         record_valid;
  reg  [9:0]  record_index;
  reg  [47:0] record_data;
  reg  [6:0]  record_cfg;
  reg  [7:0]  record_address;

  always @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      record_address <= 8'd0;
    end else begin
      record_valid <= decision_valid;
      if (record_valid) begin
        record_address <= record_address + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    record_index <= decision_index;
    record_data <= decision_data;
    record_cfg <= cfg_slot[cfg_read];
  end

  assign decided = record_valid;

  // Fold the constellation code into index bits that only 4096-QAM uses, so index, step,
  // constellation and decisions fit one 64-bit word.
  wire [2:0]  code = (record_cfg[2:0] == 3'd7) ? 3'd6 : record_cfg[2:0];
  wire        wide = code == 3'd6;
  wire [1:0]  low_bits = wide ? record_data[11:10] : code[1:0];
  wire [63:0] decision_word = {record_index, record_cfg[6:3], wide, code[2], record_data[47:12], low_bits, record_data[9:0]};

  // Port schedule: decisions, admitted index, entry read, prefetch
  reg        prefetching;
  reg  [8:0] fetch;

  wire write_index = index_pending && !record_valid;
  wire index_busy = record_valid || index_pending;
  wire prefetch = !next_valid && !prefetching && (fetch != indexed) && !index_busy && !entry_grant;

  assign entry_grant = entry_request && !store_valid && !index_busy;

  always @(posedge clk) begin
    if (reset) begin
      index_pending <= 1'b0;
      indexed <= 9'd0;
    end else begin
      if (admit_valid) begin
        index_pending <= 1'b1;
      end else if (write_index) begin
        index_pending <= 1'b0;
      end
      if (write_index) begin
        indexed <= indexed + 9'd1;
      end
    end
  end

  // Buffer macros
  wire [63:0] low_rdata;
  wire [31:0] high_rdata;
  wire [63:0] record_rdata;

  wire        y_ce = store_valid || entry_grant;
  wire [7:0]  y_address = store_valid ? store_address : entry_address;
  wire        record_ce = record_valid || write_index || entry_grant || prefetch;
  wire        record_we = record_valid || write_index;
  wire [7:0]  record_port_address = record_valid ? record_address :
                                    write_index ? indexed[7:0] :
                                    entry_grant ? entry_address : fetch[7:0];
  wire [63:0] record_wdata = record_valid ? decision_word : {admitted_index, 54'd0};

  mdet_sram_256x64 u_low (
    .clk   (clk),
    .ce    (y_ce),
    .we    (store_valid),
    .addr  (y_address),
    .wdata (store_y[63:0]),
    .rdata (low_rdata)
  );

  mdet_sram_256x32 u_high (
    .clk   (clk),
    .ce    (y_ce),
    .we    (store_valid),
    .addr  (y_address),
    .wdata (store_y[95:64]),
    .rdata (high_rdata)
  );

  mdet_sram_256x64 u_record (
    .clk   (clk),
    .ce    (record_ce),
    .we    (record_we),
    .addr  (record_port_address),
    .wdata (record_wdata),
    .rdata (record_rdata)
  );

  // Entry read data
  wire stored_wide = record_rdata[49];

  assign entry_y = {high_rdata, low_rdata};
  assign entry_step = record_rdata[53:50];
  assign entry_constellation = stored_wide ? 3'd6 : {record_rdata[48], record_rdata[11:10]};
  assign entry_decisions = {record_rdata[47:12], stored_wide ? record_rdata[11:10] : 2'b00, record_rdata[9:0]};

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= entry_grant;
    end
  end

  // Index of the next entry to fetch
  assign next_address = fetch[7:0];

  always @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      prefetching <= 1'b0;
      fetch <= 9'd0;
    end else begin
      prefetching <= prefetch;
      if (next_take) begin
        next_valid <= 1'b0;
        fetch <= fetch + 9'd1;
      end else if (prefetching || (write_index && !next_valid && fetch == indexed)) begin
        next_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (prefetching) begin
      next_index <= record_rdata[63:54];
    end else if (write_index && !next_valid && fetch == indexed) begin
      next_index <= admitted_index;
    end
  end

endmodule
