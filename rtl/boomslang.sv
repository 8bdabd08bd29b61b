// Boomslang-ME motion estimator top level

module boomslang (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         recon_valid,
    output logic         recon_ready,
    input  logic [127:0] recon_data,
    input  logic [15:0]  recon_tag,

    input  logic         cur_valid,
    output logic         cur_ready,
    input  logic         cur_header,
    input  logic [127:0] cur_data,

    output logic         result_valid,
    input  logic         result_ready,
    output logic [63:0]  result_data,

    input  logic         ring_in_valid,
    input  logic [15:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [15:0]  ring_out_data,

    input  logic         scan_en,
    input  logic [16:0]  scan_in,
    output logic [16:0]  scan_out
);

    logic         partition_rst_n;
    logic         rst_n;
    logic         core_active;
    logic         ring_synchronized_rst_n;

    logic         recon_head_valid;
    logic         recon_head_ready;
    logic [15:0]  recon_head_tag;
    logic [127:0] recon_head_data;
    logic         cur_head_valid;
    logic         cur_head_ready;
    logic         cur_head_header;
    logic [127:0] cur_head_data;

    logic [7:0]   win_valid;
    logic [7:0]   win_channel;
    logic [19:0]  win_line;
    logic [7:0]   win_slot;
    logic [3:0]   win_last;
    logic [511:0] win_data;
    logic [3:0]   column_cur_valid;
    logic [3:0]   column_cur_header;
    logic [511:0] column_cur_data;

    logic [7:0]   best_valid;
    logic [15:0]  best_channel;
    logic [127:0] best_sad;
    logic [71:0]  best_index;
    logic [7:0]   best_captured_valid;
    logic [15:0]  best_captured_channel;
    logic [127:0] best_captured_sad;
    logic [71:0]  best_captured_index;
    logic [7:0]   best_available;
    logic [127:0] best_head_sad;
    logic [71:0]  best_head_index;

    logic         reference_sum_valid;
    logic [1:0]   reference_sum_channel;
    logic [1:0]   reference_sum_reference;
    logic         reference_sum_field;
    logic         current_sum_valid;
    logic [1:0]   current_sum_channel;
    logic         current_sum_field;
    logic         recon_dropped;
    logic         cur_dropped;

    logic         header_accepted;
    logic [2:0]   waiting;
    logic [105:0] packet_info;
    logic         merge_pop;
    logic         merge_push;
    logic [63:0]  merge_word;
    logic         field_end;
    logic [1:0]   field_channel;
    logic         field_sequence;
    logic [3:0]   result_space;

    logic         estimator_busy;
    logic         weight_push;
    logic [63:0]  weight_word;
    logic         weight_write;
    logic [3:0]   weight_address;
    logic [15:0]  weight_value;
    logic [3:0]   weights_ready;

    logic [9:0]   field_height;
    logic [31:0]  lambda;
    logic         register_request;
    logic         register_write;
    logic [7:0]   register_address;
    logic [15:0]  register_data;
    logic         register_acknowledge;
    logic [15:0]  register_read_data;
    logic         register_read_error;

    // Resets
    reset_control u_reset_control (
        .clk             (core_clk),
        .core_rst_n      (core_rst_n),
        .partition_rst_n (partition_rst_n),
        .logic_rst_n     (rst_n),
        .core_active     (core_active)
    );

    reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_pin (ring_rst_n),
        .rst_n     (ring_synchronized_rst_n)
    );

    // Input buffers at the pins
    skid_buffer #(.WIDTH(144)) u_recon_buffer (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (recon_valid),
        .in_ready  (recon_ready),
        .in_data   ({recon_tag, recon_data}),
        .out_valid (recon_head_valid),
        .out_ready (recon_head_ready),
        .out_data  ({recon_head_tag, recon_head_data})
    );

    skid_buffer #(.WIDTH(129)) u_cur_buffer (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (cur_valid),
        .in_ready  (cur_ready),
        .in_data   ({cur_header, cur_data}),
        .out_valid (cur_head_valid),
        .out_ready (cur_head_ready),
        .out_data  ({cur_head_header, cur_head_data})
    );

    // Window beats to their partition
    recon_steering u_recon_steering (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .head_valid    (recon_head_valid),
        .head_ready    (recon_head_ready),
        .head_tag      (recon_head_tag),
        .head_data     (recon_head_data),
        .best_valid    (best_captured_valid),
        .best_channel  (best_captured_channel),
        .win_valid     (win_valid),
        .win_channel   (win_channel),
        .win_line      (win_line),
        .win_slot      (win_slot),
        .win_last      (win_last),
        .win_data      (win_data),
        .sum_valid     (reference_sum_valid),
        .sum_channel   (reference_sum_channel),
        .sum_reference (reference_sum_reference),
        .sum_field     (reference_sum_field),
        .dropped       (recon_dropped)
    );

    // Packets to every partition
    packet_broadcast u_packet_broadcast (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .head_valid      (cur_head_valid),
        .head_ready      (cur_head_ready),
        .head_header     (cur_head_header),
        .head_data       (cur_head_data),
        .best_valid      (best_captured_valid),
        .best_channel    (best_captured_channel),
        .waiting         (waiting),
        .header_accepted (header_accepted),
        .field_height    (field_height),
        .cur_valid       (column_cur_valid),
        .cur_header      (column_cur_header),
        .cur_data        (column_cur_data),
        .sum_valid       (current_sum_valid),
        .sum_channel     (current_sum_channel),
        .sum_field       (current_sum_field),
        .dropped         (cur_dropped)
    );

    // Headers waiting for the merge
    fifo #(.WIDTH(106), .DEPTH(4)) u_packet_queue (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (header_accepted),
        .push_data ({cur_head_data[111:24], cur_head_data[17:0]}),
        .pop       (merge_pop),
        .head_data (packet_info),
        .count     (waiting)
    );

    // Capture and queue the local bests
    always_ff @(posedge core_clk) begin
        if (!rst_n) begin
            best_captured_valid <= 8'd0;
        end else begin
            best_captured_valid <= best_valid;
        end
    end

    for (genvar p = 0; p < 8; p++) begin : g_best
        logic       capture_clock;
        logic [2:0] count;

        clock_gate u_capture_gate (
            .clk         (core_clk),
            .enable      (best_valid[p]),
            .test_enable (scan_en),
            .gated_clk   (capture_clock)
        );

        logic [1:0]  captured_channel;
        logic [15:0] captured_sad;
        logic [8:0]  captured_index;

        always_ff @(posedge capture_clock) begin
            captured_channel <= best_channel[2*p +: 2];
            captured_sad     <= best_sad[16*p +: 16];
            captured_index   <= best_index[9*p +: 9];
        end

        assign best_captured_channel[2*p +: 2] = captured_channel;
        assign best_captured_sad[16*p +: 16]   = captured_sad;
        assign best_captured_index[9*p +: 9]   = captured_index;

        fifo #(.WIDTH(25), .DEPTH(4)) u_queue (
            .clk       (core_clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .push      (best_captured_valid[p]),
            .push_data ({best_captured_sad[16*p +: 16], best_captured_index[9*p +: 9]}),
            .pop       (merge_pop),
            .head_data ({best_head_sad[16*p +: 16], best_head_index[9*p +: 9]}),
            .count     (count)
        );

        assign best_available[p] = count != 3'd0;
    end

    // Winners per reference
    result_merge u_result_merge (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .packet_valid   (waiting != 3'd0),
        .packet_info    (packet_info),
        .best_available (best_available),
        .best_sad       (best_head_sad),
        .best_index     (best_head_index),
        .pop            (merge_pop),
        .lambda         (lambda),
        .result_space   (result_space),
        .estimator_busy (estimator_busy),
        .result_push    (merge_push),
        .result_word    (merge_word),
        .field_end      (field_end),
        .field_channel  (field_channel),
        .field_sequence (field_sequence)
    );

    // Weighted prediction
    weight_estimator u_weight_estimator (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .reference_valid   (reference_sum_valid),
        .reference_channel (reference_sum_channel),
        .reference_index   (reference_sum_reference),
        .reference_field   (reference_sum_field),
        .reference_data    (recon_head_data),
        .current_valid     (current_sum_valid),
        .current_channel   (current_sum_channel),
        .current_field     (current_sum_field),
        .current_data      (cur_head_data),
        .field_height      (field_height),
        .start             (field_end),
        .start_channel     (field_channel),
        .start_field       (field_sequence),
        .busy              (estimator_busy),
        .result_push       (weight_push),
        .result_word       (weight_word),
        .weight_write      (weight_write),
        .weight_address    (weight_address),
        .weight_value      (weight_value),
        .weights_ready     (weights_ready)
    );

    // Queue the results. The merge waits while the estimator is busy, so the two never push
    // in the same cycle.
    result_queue u_result_queue (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push         (merge_push | weight_push),
        .push_word    (weight_push ? weight_word : merge_word),
        .space        (result_space),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_data  (result_data)
    );

    // Registers and the ring
    register_file u_register_file (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .request         (register_request),
        .request_write   (register_write),
        .request_address (register_address),
        .request_data    (register_data),
        .acknowledge     (register_acknowledge),
        .read_data       (register_read_data),
        .read_error      (register_read_error),
        .weight_write    (weight_write),
        .weight_address  (weight_address),
        .weight_value    (weight_value),
        .weights_ready   (weights_ready),
        .cur_dropped     (cur_dropped),
        .recon_dropped   (recon_dropped),
        .field_height    (field_height),
        .lambda          (lambda)
    );

    ring_node u_ring_node (
        .clk             (ring_clk),
        .rst_n           (ring_synchronized_rst_n),
        .in_valid        (ring_in_valid),
        .in_data         (ring_in_data),
        .out_valid       (ring_out_valid),
        .out_data        (ring_out_data),
        .request         (register_request),
        .request_write   (register_write),
        .request_address (register_address),
        .request_data    (register_data),
        .acknowledge     (register_acknowledge),
        .read_data       (register_read_data),
        .read_error      (register_read_error),
        .core_active     (core_active)
    );

    // Search partitions. Scan chains are stitched in the layout, so the ring chain has no
    // connection here.
    assign scan_out[16] = 1'b0;

    search_partition u_partition_0 (
        .core_clk     (core_clk),
        .rst_n        (partition_rst_n),
        .half         (1'b0),
        .reference    (2'd0),
        .win_valid    (win_valid[0]),
        .win_channel  (win_channel[1:0]),
        .win_line     (win_line[4:0]),
        .win_slot     (win_slot[1:0]),
        .win_last     (win_last[0]),
        .win_data     (win_data[127:0]),
        .cur_valid    (column_cur_valid[0]),
        .cur_header   (column_cur_header[0]),
        .cur_data     (column_cur_data[127:0]),
        .best_valid   (best_valid[0]),
        .best_channel (best_channel[1:0]),
        .best_sad     (best_sad[15:0]),
        .best_index   (best_index[8:0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[1:0]),
        .scan_out     (scan_out[1:0])
    );

    search_partition u_partition_1 (
        .core_clk     (core_clk),
        .rst_n        (partition_rst_n),
        .half         (1'b1),
        .reference    (2'd0),
        .win_valid    (win_valid[1]),
        .win_channel  (win_channel[1:0]),
        .win_line     (win_line[4:0]),
        .win_slot     (win_slot[1:0]),
        .win_last     (win_last[0]),
        .win_data     (win_data[127:0]),
        .cur_valid    (column_cur_valid[0]),
        .cur_header   (column_cur_header[0]),
        .cur_data     (column_cur_data[127:0]),
        .best_valid   (best_valid[1]),
        .best_channel (best_channel[3:2]),
        .best_sad     (best_sad[31:16]),
        .best_index   (best_index[17:9]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[3:2]),
        .scan_out     (scan_out[3:2])
    );

    search_partition u_partition_2 (
        .core_clk     (core_clk),
        .rst_n        (partition_rst_n),
        .half         (1'b0),
        .reference    (2'd1),
        .win_valid    (win_valid[2]),
        .win_channel  (win_channel[3:2]),
        .win_line     (win_line[9:5]),
        .win_slot     (win_slot[3:2]),
        .win_last     (win_last[1]),
        .win_data     (win_data[255:128]),
        .cur_valid    (column_cur_valid[1]),
        .cur_header   (column_cur_header[1]),
        .cur_data     (column_cur_data[255:128]),
        .best_valid   (best_valid[2]),
        .best_channel (best_channel[5:4]),
        .best_sad     (best_sad[47:32]),
        .best_index   (best_index[26:18]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5:4]),
        .scan_out     (scan_out[5:4])
    );

    search_partition u_partition_3 (
        .core_clk     (core_clk),
        .rst_n        (partition_rst_n),
        .half         (1'b1),
        .reference    (2'd1),
        .win_valid    (win_valid[3]),
        .win_channel  (win_channel[3:2]),
        .win_line     (win_line[9:5]),
        .win_slot     (win_slot[3:2]),
        .win_last     (win_last[1]),
        .win_data     (win_data[255:128]),
        .cur_valid    (column_cur_valid[1]),
        .cur_header   (column_cur_header[1]),
        .cur_data     (column_cur_data[255:128]),
        .best_valid   (best_valid[3]),
        .best_channel (best_channel[7:6]),
        .best_sad     (best_sad[63:48]),
        .best_index   (best_index[35:27]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:6]),
        .scan_out     (scan_out[7:6])
    );

    search_partition u_partition_4 (
        .core_clk     (core_clk),
        .rst_n        (partition_rst_n),
        .half         (1'b0),
        .reference    (2'd2),
        .win_valid    (win_valid[4]),
        .win_channel  (win_channel[5:4]),
        .win_line     (win_line[14:10]),
        .win_slot     (win_slot[5:4]),
        .win_last     (win_last[2]),
        .win_data     (win_data[383:256]),
        .cur_valid    (column_cur_valid[2]),
        .cur_header   (column_cur_header[2]),
        .cur_data     (column_cur_data[383:256]),
        .best_valid   (best_valid[4]),
        .best_channel (best_channel[9:8]),
        .best_sad     (best_sad[79:64]),
        .best_index   (best_index[44:36]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[9:8]),
        .scan_out     (scan_out[9:8])
    );

    search_partition u_partition_5 (
        .core_clk     (core_clk),
        .rst_n        (partition_rst_n),
        .half         (1'b1),
        .reference    (2'd2),
        .win_valid    (win_valid[5]),
        .win_channel  (win_channel[5:4]),
        .win_line     (win_line[14:10]),
        .win_slot     (win_slot[5:4]),
        .win_last     (win_last[2]),
        .win_data     (win_data[383:256]),
        .cur_valid    (column_cur_valid[2]),
        .cur_header   (column_cur_header[2]),
        .cur_data     (column_cur_data[383:256]),
        .best_valid   (best_valid[5]),
        .best_channel (best_channel[11:10]),
        .best_sad     (best_sad[95:80]),
        .best_index   (best_index[53:45]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:10]),
        .scan_out     (scan_out[11:10])
    );

    search_partition u_partition_6 (
        .core_clk     (core_clk),
        .rst_n        (partition_rst_n),
        .half         (1'b0),
        .reference    (2'd3),
        .win_valid    (win_valid[6]),
        .win_channel  (win_channel[7:6]),
        .win_line     (win_line[19:15]),
        .win_slot     (win_slot[7:6]),
        .win_last     (win_last[3]),
        .win_data     (win_data[511:384]),
        .cur_valid    (column_cur_valid[3]),
        .cur_header   (column_cur_header[3]),
        .cur_data     (column_cur_data[511:384]),
        .best_valid   (best_valid[6]),
        .best_channel (best_channel[13:12]),
        .best_sad     (best_sad[111:96]),
        .best_index   (best_index[62:54]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[13:12]),
        .scan_out     (scan_out[13:12])
    );

    search_partition u_partition_7 (
        .core_clk     (core_clk),
        .rst_n        (partition_rst_n),
        .half         (1'b1),
        .reference    (2'd3),
        .win_valid    (win_valid[7]),
        .win_channel  (win_channel[7:6]),
        .win_line     (win_line[19:15]),
        .win_slot     (win_slot[7:6]),
        .win_last     (win_last[3]),
        .win_data     (win_data[511:384]),
        .cur_valid    (column_cur_valid[3]),
        .cur_header   (column_cur_header[3]),
        .cur_data     (column_cur_data[511:384]),
        .best_valid   (best_valid[7]),
        .best_channel (best_channel[15:14]),
        .best_sad     (best_sad[127:112]),
        .best_index   (best_index[71:63]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:14]),
        .scan_out     (scan_out[15:14])
    );

endmodule
