// Search partition

module search_partition #(
    parameter int CANDIDATES = 8
) (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         half,
    input  logic [1:0]   reference,
    input  logic         win_valid,
    input  logic [1:0]   win_channel,
    input  logic [4:0]   win_line,
    input  logic [1:0]   win_slot,
    input  logic         win_last,
    input  logic [127:0] win_data,
    input  logic         cur_valid,
    input  logic         cur_header,
    input  logic [127:0] cur_data,
    output logic         best_valid,
    output logic [1:0]   best_channel,
    output logic [15:0]  best_sad,
    output logic [8:0]   best_index,
    input  logic         scan_en,
    input  logic [1:0]   scan_in,
    output logic [1:0]   scan_out
);

    localparam int PIXELS = CANDIDATES + 15;

    logic                             reset_n;
    logic                             strap_half;
    logic [1:0]                       strap_reference;

    logic                             write_now;
    logic [3:0]                       window_enable;
    logic [3:0]                       window_write;
    logic [3:0][7:0]                  window_address;
    logic [3:0][63:0]                 window_write_data;
    logic [3:0][63:0]                 window_read_data;
    logic                             current_enable;
    logic                             current_write;
    logic [6:0]                       current_address;
    logic [127:0]                     current_write_data;
    logic [127:0]                     current_read_data;

    logic                             header_valid;
    logic [1:0]                       header_channel;
    logic                             header_buffer;
    logic [1:0]                       header_column;
    logic                             header_parity;
    logic [87:0]                      header_vectors;
    logic                             packet_done;
    logic [1:0]                       packet_channel;
    logic                             packet_buffer;
    logic                             update_done;
    logic [1:0]                       update_channel;

    logic                             head_ready;
    logic [1:0]                       head_channel;
    logic                             head_buffer;
    logic [1:0]                       head_column;
    logic                             search_start;
    logic [1:0]                       lookup_channel;
    logic                             lookup_buffer;
    logic [11:0]                      lookup_vector_x;
    logic [9:0]                       lookup_vector_y;
    logic                             lookup_parity;

    logic                             read_issue;
    logic [1:0]                       read_channel;
    logic                             read_buffer;
    logic [3:0]                       read_offset;
    logic [1:0]                       read_group;
    logic [3:0]                       read_row;
    logic [4:0]                       read_line;
    logic [2:0]                       read_column;

    logic                             aligned_valid;
    logic                             aligned_first_row;
    logic                             aligned_last_row;
    logic [8:0]                       aligned_tag;
    logic [PIXELS-1:0][7:0]           aligned_reference;
    logic [15:0][7:0]                 aligned_current;

    logic                             difference_valid;
    logic                             difference_first_row;
    logic                             difference_last_row;
    logic [8:0]                       difference_tag;
    logic [CANDIDATES-1:0][15:0][7:0] difference;

    logic                             sum_valid;
    logic                             sum_last_row;
    logic [8:0]                       sum_tag;
    logic [CANDIDATES-1:0][15:0]      sum_sad;

    // Only eight lanes tile the 32 offsets of a half
    always_comb begin
        assert (CANDIDATES == 8);
    end

    // Register reset and straps
    always_ff @(posedge core_clk) begin
        reset_n <= rst_n;
        strap_half <= half;
        strap_reference <= reference;
    end

    // Leave the chains to the layout
    assign scan_out = 2'b00;

    // Input registers and macro ports
    write_path u_write_path (
        .clk                (core_clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .win_valid          (win_valid),
        .win_channel        (win_channel),
        .win_line           (win_line),
        .win_slot           (win_slot),
        .win_last           (win_last),
        .win_data           (win_data),
        .cur_valid          (cur_valid),
        .cur_header         (cur_header),
        .cur_data           (cur_data),
        .read_issue         (read_issue),
        .read_channel       (read_channel),
        .read_buffer        (read_buffer),
        .read_row           (read_row),
        .read_line          (read_line),
        .read_column        (read_column),
        .write_now          (write_now),
        .window_enable      (window_enable),
        .window_write       (window_write),
        .window_address     (window_address),
        .window_write_data  (window_write_data),
        .current_enable     (current_enable),
        .current_write      (current_write),
        .current_address    (current_address),
        .current_write_data (current_write_data),
        .header_valid       (header_valid),
        .header_channel     (header_channel),
        .header_buffer      (header_buffer),
        .header_column      (header_column),
        .header_parity      (header_parity),
        .header_vectors     (header_vectors),
        .packet_done        (packet_done),
        .packet_channel     (packet_channel),
        .packet_buffer      (packet_buffer),
        .update_done        (update_done),
        .update_channel     (update_channel)
    );

    // Window banks
    for (genvar bank = 0; bank < 4; bank++) begin : g_window
        window_bank u_bank (
            .clk          (core_clk),
            .enable       (window_enable[bank]),
            .write_enable (window_write[bank]),
            .address      (window_address[bank]),
            .write_data   (window_write_data[bank]),
            .read_data    (window_read_data[bank])
        );
    end

    // Current store
    current_bank u_current_left (
        .clk          (core_clk),
        .enable       (current_enable),
        .write_enable (current_write),
        .address      (current_address),
        .write_data   (current_write_data[63:0]),
        .read_data    (current_read_data[63:0])
    );

    current_bank u_current_right (
        .clk          (core_clk),
        .enable       (current_enable),
        .write_enable (current_write),
        .address      (current_address),
        .write_data   (current_write_data[127:64]),
        .read_data    (current_read_data[127:64])
    );

    // Header table and packet order
    packet_table u_packet_table (
        .clk              (core_clk),
        .rst_n            (reset_n),
        .scan_en          (scan_en),
        .reference_served (strap_reference),
        .header_valid     (header_valid),
        .header_channel   (header_channel),
        .header_buffer    (header_buffer),
        .header_column    (header_column),
        .header_parity    (header_parity),
        .header_vectors   (header_vectors),
        .packet_done      (packet_done),
        .packet_channel   (packet_channel),
        .packet_buffer    (packet_buffer),
        .update_done      (update_done),
        .update_channel   (update_channel),
        .search_start     (search_start),
        .head_ready       (head_ready),
        .head_channel     (head_channel),
        .head_buffer      (head_buffer),
        .head_column      (head_column),
        .lookup_channel   (lookup_channel),
        .lookup_buffer    (lookup_buffer),
        .lookup_vector_x  (lookup_vector_x),
        .lookup_vector_y  (lookup_vector_y),
        .lookup_parity    (lookup_parity)
    );

    // Read address register
    search_sequencer u_sequencer (
        .clk          (core_clk),
        .rst_n        (reset_n),
        .half         (strap_half),
        .write_now    (write_now),
        .head_ready   (head_ready),
        .head_channel (head_channel),
        .head_buffer  (head_buffer),
        .head_column  (head_column),
        .search_start (search_start),
        .read_issue   (read_issue),
        .read_channel (read_channel),
        .read_buffer  (read_buffer),
        .read_offset  (read_offset),
        .read_group   (read_group),
        .read_row     (read_row),
        .read_line    (read_line),
        .read_column  (read_column)
    );

    // Read data and alignment
    pixel_aligner #(
        .CANDIDATES (CANDIDATES)
    ) u_aligner (
        .clk               (core_clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .read_issue        (read_issue),
        .read_rotation     (read_column[1:0]),
        .read_first_row    (read_row == 4'd0),
        .read_last_row     (read_row == 4'd15),
        .read_tag          ({read_channel, read_buffer, read_offset, read_group}),
        .window_read_data  (window_read_data),
        .current_read_data (current_read_data),
        .aligned_valid     (aligned_valid),
        .aligned_first_row (aligned_first_row),
        .aligned_last_row  (aligned_last_row),
        .aligned_tag       (aligned_tag),
        .aligned_reference (aligned_reference),
        .aligned_current   (aligned_current)
    );

    // Pixel copies and absolute differences
    difference_lanes #(
        .CANDIDATES (CANDIDATES)
    ) u_lanes (
        .clk                  (core_clk),
        .rst_n                (reset_n),
        .scan_en              (scan_en),
        .aligned_valid        (aligned_valid),
        .aligned_first_row    (aligned_first_row),
        .aligned_last_row     (aligned_last_row),
        .aligned_tag          (aligned_tag),
        .aligned_reference    (aligned_reference),
        .aligned_current      (aligned_current),
        .difference_valid     (difference_valid),
        .difference_first_row (difference_first_row),
        .difference_last_row  (difference_last_row),
        .difference_tag       (difference_tag),
        .difference           (difference)
    );

    // Adder trees and accumulators
    sad_accumulator #(
        .CANDIDATES (CANDIDATES)
    ) u_accumulator (
        .clk                  (core_clk),
        .rst_n                (reset_n),
        .scan_en              (scan_en),
        .difference_valid     (difference_valid),
        .difference_first_row (difference_first_row),
        .difference_last_row  (difference_last_row),
        .difference_tag       (difference_tag),
        .difference           (difference),
        .sum_valid            (sum_valid),
        .sum_last_row         (sum_last_row),
        .sum_tag              (sum_tag),
        .sum_sad              (sum_sad)
    );

    // Local best
    local_best #(
        .CANDIDATES (CANDIDATES)
    ) u_local_best (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .half            (strap_half),
        .opposite_parity (~strap_reference[0]),
        .sum_valid       (sum_valid),
        .sum_last_row    (sum_last_row),
        .sum_tag         (sum_tag),
        .sum_sad         (sum_sad),
        .lookup_channel  (lookup_channel),
        .lookup_buffer   (lookup_buffer),
        .lookup_vector_x (lookup_vector_x),
        .lookup_vector_y (lookup_vector_y),
        .lookup_parity   (lookup_parity),
        .best_valid      (best_valid),
        .best_channel    (best_channel),
        .best_sad        (best_sad),
        .best_index      (best_index)
    );

endmodule
