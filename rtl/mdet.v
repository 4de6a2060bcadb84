// MIMO detector top level

module mdet #(
    parameter SURVIVORS = 8
) (
    input  wire        tone_valid,
    output wire        tone_ready,
    input  wire [95:0] tone_data,
    input  wire        tone_train,
    input  wire        tone_first,
    input  wire        tone_last,
    input  wire        clk,
    input  wire        rst_n,
    output wire        dec_valid,
    input  wire        dec_ready,
    output wire [79:0] dec_data,
    output wire        dec_last,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [7:0]  ring_in,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out,
    output wire        ring_out_frame,
    input  wire [3:0]  ring_node_id,
    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] scan_out
);

    // Resets
    wire core_reset;
    wire ring_reset;

    // Configuration and status
    wire       config_valid;
    wire [8:0] config_word;
    wire       count_symbol;
    wire       count_field;
    wire [1:0] count_error;
    wire       count_stall;

    // Training tones
    wire         train_valid;
    wire         train_ready;
    wire [9:0]   train_index;
    wire [383:0] train_h;
    wire         train_pending;

    // Data tones
    wire         read_valid;
    wire [9:0]   read_index;
    wire [383:0] read_word;
    wire         data_valid;
    wire [10:0]  data_index;
    wire [95:0]  data_y;
    wire [7:0]   data_cfg;
    wire         data_in_range;
    wire         data_last;
    wire         data_tracked;

    // Tracker admission and state
    wire        track_valid;
    wire [9:0]  track_index;
    wire [95:0] track_y;
    wire [7:0]  track_cfg;
    wire [7:0]  track_symbol;
    wire        track_full;
    wire        track_busy;
    wire        track_oldest_valid;
    wire [9:0]  track_oldest_index;
    wire [7:0]  track_oldest_symbol;
    wire [1:0]  track_symbols_in_flight;

    // Store write and tracker read
    wire         write_valid;
    wire         write_ready;
    wire [9:0]   write_index;
    wire [383:0] write_word;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         write_tracker;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         track_read_valid;
    wire         track_read_ready;
    wire [9:0]   track_read_index;
    wire         track_read_word_valid;
    wire [383:0] track_read_word;

    // Tracker requests to the QR unit
    wire         rebuild_valid;
    wire         rebuild_ready;
    wire [383:0] rebuild_word;
    wire         rebuilt_valid;
    wire [447:0] rebuilt_h;
    wire         update_valid;
    wire         update_ready;
    wire [9:0]   update_index;
    wire [447:0] update_h;
    wire [4:0]   update_order;
    wire [175:0] update_records;
    wire         update_keep;
    wire         update_follow;
    wire         update_written;

    // Search input
    wire         search_valid;
    wire [95:0]  search_z;
    wire [191:0] search_r;
    wire [79:0]  search_inv;
    wire [4:0]   search_order;
    wire [7:0]   search_cfg;
    wire [10:0]  search_index;
    wire         search_in_range;
    wire         search_last;
    wire         search_tracked;
    wire [95:0]  search_y;

    // Search results
    wire        result_valid;
    wire [47:0] result_levels;
    wire [4:0]  result_order;
    wire [47:0] result_diagonal;
    wire [7:0]  result_cfg;
    wire [10:0] result_index;
    wire        result_in_range;
    wire        result_last;
    wire        result_tracked;

    // Decisions
    wire        output_dec_valid;
    wire        decision_valid;
    wire [9:0]  decision_index;
    wire [47:0] decision_data;
    wire        credit_return;

    // Unit clocks
    wire store_busy;
    wire input_clk;
    wire store_clk;
    wire qr_clk;
    wire rotation_clk;
    wire search_clk;
    wire output_clk;
    wire tracker_clk;

    // Synchronize the resets
    mdet_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    mdet_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .reset     (ring_reset)
    );

    // Gate the unit clocks
    // The input stage's clock runs free: an enable from tone_valid would have to reach a gate near the
    // root of the tree within the port budget.
    mdet_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gclk        (input_clk)
    );

    mdet_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (read_valid | write_valid | track_read_valid | store_busy | core_reset),
        .test_enable (scan_en),
        .gclk        (store_clk)
    );

    mdet_clock_gate u_qr_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gclk        (qr_clk)
    );

    mdet_clock_gate u_rotation_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gclk        (rotation_clk)
    );

    mdet_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gclk        (search_clk)
    );

    mdet_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gclk        (output_clk)
    );

    mdet_clock_gate u_tracker_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gclk        (tracker_clk)
    );

    // Input stage
    mdet_input u_input (
        .clk                     (input_clk),
        .reset                   (core_reset),
        .tone_valid              (tone_valid),
        .tone_ready              (tone_ready),
        .tone_data               (tone_data),
        .tone_train              (tone_train),
        .tone_first              (tone_first),
        .tone_last               (tone_last),
        .config_valid            (config_valid),
        .config_word             (config_word),
        .train_valid             (train_valid),
        .train_ready             (train_ready),
        .train_index             (train_index),
        .train_h                 (train_h),
        .train_pending           (train_pending),
        .read_valid              (read_valid),
        .read_index              (read_index),
        .data_valid              (data_valid),
        .data_index              (data_index),
        .data_y                  (data_y),
        .data_cfg                (data_cfg),
        .data_in_range           (data_in_range),
        .data_last               (data_last),
        .data_tracked            (data_tracked),
        .track_valid             (track_valid),
        .track_index             (track_index),
        .track_y                 (track_y),
        .track_cfg               (track_cfg),
        .track_symbol            (track_symbol),
        .track_full              (track_full),
        .track_busy              (track_busy),
        .track_oldest_valid      (track_oldest_valid),
        .track_oldest_index      (track_oldest_index),
        .track_oldest_symbol     (track_oldest_symbol),
        .track_symbols_in_flight (track_symbols_in_flight),
        .credit_return           (credit_return),
        .count_symbol            (count_symbol),
        .count_field             (count_field),
        .count_error             (count_error)
    );

    // Channel store
    mdet_store u_store (
        .clk                   (store_clk),
        .reset                 (core_reset),
        .read_valid            (read_valid),
        .read_index            (read_index),
        .read_word             (read_word),
        .write_valid           (write_valid),
        .write_ready           (write_ready),
        .write_index           (write_index),
        .write_word            (write_word),
        .track_read_valid      (track_read_valid),
        .track_read_ready      (track_read_ready),
        .track_read_index      (track_read_index),
        .track_read_word_valid (track_read_word_valid),
        .track_read_word       (track_read_word),
        .busy                  (store_busy)
    );

    // Sorted QR unit
    mdet_qr u_qr (
        .clk            (qr_clk),
        .reset          (core_reset),
        .train_valid    (train_valid),
        .train_ready    (train_ready),
        .train_index    (train_index),
        .train_h        (train_h),
        .train_pending  (train_pending),
        .write_valid    (write_valid),
        .write_ready    (write_ready),
        .write_index    (write_index),
        .write_word     (write_word),
        .write_tracker  (write_tracker),
        .rebuild_valid  (rebuild_valid),
        .rebuild_ready  (rebuild_ready),
        .rebuild_word   (rebuild_word),
        .rebuilt_valid  (rebuilt_valid),
        .rebuilt_h      (rebuilt_h),
        .update_valid   (update_valid),
        .update_ready   (update_ready),
        .update_index   (update_index),
        .update_h       (update_h),
        .update_order   (update_order),
        .update_records (update_records),
        .update_keep    (update_keep),
        .update_follow  (update_follow),
        .update_written (update_written)
    );

    // Rotation unit
    mdet_rotation u_rotation (
        .clk             (rotation_clk),
        .reset           (core_reset),
        .tone_valid      (data_valid),
        .tone_index      (data_index),
        .tone_y          (data_y),
        .tone_cfg        (data_cfg),
        .tone_in_range   (data_in_range),
        .tone_last       (data_last),
        .tone_tracked    (data_tracked),
        .read_word       (read_word),
        .search_valid    (search_valid),
        .search_z        (search_z),
        .search_r        (search_r),
        .search_inv      (search_inv),
        .search_order    (search_order),
        .search_cfg      (search_cfg),
        .search_index    (search_index),
        .search_in_range (search_in_range),
        .search_last     (search_last),
        .search_tracked  (search_tracked),
        .search_y        (search_y)
    );

    // Search layers
    mdet_search #(
        .SURVIVORS (SURVIVORS)
    ) u_search (
        .clk             (search_clk),
        .reset           (core_reset),
        .search_valid    (search_valid),
        .search_z        (search_z),
        .search_r        (search_r),
        .search_inv      (search_inv),
        .search_order    (search_order),
        .search_cfg      (search_cfg),
        .search_index    (search_index),
        .search_in_range (search_in_range),
        .search_last     (search_last),
        .search_tracked  (search_tracked),
        .search_y        (search_y),
        .result_valid    (result_valid),
        .result_levels   (result_levels),
        .result_order    (result_order),
        .result_diagonal (result_diagonal),
        .result_cfg      (result_cfg),
        .result_index    (result_index),
        .result_in_range (result_in_range),
        .result_last     (result_last),
        .result_tracked  (result_tracked)
    );

    // Output stage
    mdet_output u_output (
        .clk             (output_clk),
        .reset           (core_reset),
        .result_valid    (result_valid),
        .result_levels   (result_levels),
        .result_order    (result_order),
        .result_diagonal (result_diagonal),
        .result_cfg      (result_cfg),
        .result_index    (result_index),
        .result_in_range (result_in_range),
        .result_last     (result_last),
        .result_tracked  (result_tracked),
        .dec_valid       (output_dec_valid),
        .dec_ready       (dec_ready),
        .dec_data        (dec_data),
        .dec_last        (dec_last),
        .decision_valid  (decision_valid),
        .decision_index  (decision_index),
        .decision_data   (decision_data),
        .credit_return   (credit_return)
    );

    // Channel tracker
    mdet_tracker u_tracker (
        .clk                     (tracker_clk),
        .reset                   (core_reset),
        .track_valid             (track_valid),
        .track_index             (track_index),
        .track_y                 (track_y),
        .track_cfg               (track_cfg),
        .track_symbol            (track_symbol),
        .track_full              (track_full),
        .track_busy              (track_busy),
        .track_oldest_valid      (track_oldest_valid),
        .track_oldest_index      (track_oldest_index),
        .track_oldest_symbol     (track_oldest_symbol),
        .track_symbols_in_flight (track_symbols_in_flight),
        .track_read_valid        (track_read_valid),
        .track_read_ready        (track_read_ready),
        .track_read_index        (track_read_index),
        .track_read_word_valid   (track_read_word_valid),
        .track_read_word         (track_read_word),
        .rebuild_valid           (rebuild_valid),
        .rebuild_ready           (rebuild_ready),
        .rebuild_word            (rebuild_word),
        .rebuilt_valid           (rebuilt_valid),
        .rebuilt_h               (rebuilt_h),
        .update_valid            (update_valid),
        .update_ready            (update_ready),
        .update_index            (update_index),
        .update_h                (update_h),
        .update_order            (update_order),
        .update_records          (update_records),
        .update_keep             (update_keep),
        .update_follow           (update_follow),
        .decision_valid          (decision_valid),
        .decision_index          (decision_index),
        .decision_data           (decision_data),
        .update_written          (update_written)
    );

    // Hold the decision port low from the first cycle of a core reset
    assign dec_valid = output_dec_valid & !core_reset;
    assign count_stall = dec_valid & !dec_ready;

    // Ring node with its crossings and the status counters
    mdet_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .clk            (clk),
        .reset          (core_reset),
        .ring_in        (ring_in),
        .ring_in_frame  (ring_in_frame),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame),
        .ring_node_id   (ring_node_id),
        .config_valid   (config_valid),
        .config_word    (config_word),
        .count_tone     (credit_return),
        .count_symbol   (count_symbol),
        .count_field    (count_field),
        .count_update   (update_written),
        .count_error    (count_error),
        .count_stall    (count_stall)
    );

    // Leave the scan chains open until they are stitched
    assign scan_out = 16'b0;

endmodule
