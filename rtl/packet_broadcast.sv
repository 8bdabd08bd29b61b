// Current-block packet broadcast

module packet_broadcast (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // head of the input buffer
    input  logic          head_valid,
    output logic          head_ready,
    input  logic          head_header,
    input  logic [127:0]  head_data,

    // finished searches
    input  logic [7:0]    best_valid,
    input  logic [15:0]   best_channel,

    // macroblocks waiting for their results
    input  logic [2:0]    waiting,
    output logic          header_accepted,

    input  logic [9:0]    field_height,

    // column registers towards the partitions
    output logic [3:0]    cur_valid,
    output logic [3:0]    cur_header,
    output logic [511:0]  cur_data,

    // rows to add to the current sums
    output logic          sum_valid,
    output logic [1:0]    sum_channel,
    output logic          sum_field,

    output logic          dropped
);

    logic       in_packet;
    logic [3:0] row_count;
    logic [1:0] packet_channel;
    logic [5:0] packet_row;
    logic       packet_sequence;
    logic [1:0] header_channel;
    logic [3:0] buffer_free;
    logic       header_allowed;
    logic       forward;

    // Packets sent minus searches finished, per partition and channel
    logic [1:0] packets_ahead [32];

    assign header_channel = head_data[1:0];

    // Gate headers on a free buffer in every partition and room for the results
    for (genvar c = 0; c < 4; c++) begin : g_free
        logic [7:0] free_in_partition;

        for (genvar p = 0; p < 8; p++) begin : g_partition
            assign free_in_partition[p] = packets_ahead[p*4 + c] <= 2'd1;
        end

        assign buffer_free[c] = &free_in_partition;
    end

    assign header_allowed  = buffer_free[header_channel] & (waiting < 3'd4);
    assign header_accepted = head_valid & ~in_packet & head_header & header_allowed;
    assign forward         = header_accepted | (head_valid & in_packet);

    // Drop row beats outside a packet
    assign head_ready = in_packet | ~head_header | header_allowed;
    assign dropped    = head_valid & ~in_packet & ~head_header;

    // Track the rows of the packet
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            row_count <= 4'd0;
        end else if (header_accepted) begin
            in_packet <= 1'b1;
            row_count <= 4'd0;
        end else if (forward) begin
            in_packet <= row_count != 4'd15;
            row_count <= row_count + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (header_accepted) begin
            packet_channel  <= header_channel;
            packet_row      <= head_data[14:9];
            packet_sequence <= head_data[17];
        end
    end

    // Count packets and searches per pair
    for (genvar p = 0; p < 8; p++) begin : g_partition
        for (genvar c = 0; c < 4; c++) begin : g_channel
            localparam int PAIR = p * 4 + c;
            logic increment;
            logic decrement;

            assign increment = header_accepted & (header_channel == 2'(c));
            assign decrement = best_valid[p] & (best_channel[2*p +: 2] == 2'(c));

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    packets_ahead[PAIR] <= 2'd0;
                end else if (increment && !decrement) begin
                    packets_ahead[PAIR] <= packets_ahead[PAIR] + 2'd1;
                end else if (decrement && !increment) begin
                    packets_ahead[PAIR] <= packets_ahead[PAIR] - 2'd1;
                end
            end
        end
    end

    // Column registers, one per reference, all loaded alike
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cur_valid <= 4'd0;
        end else begin
            cur_valid <= {4{forward}};
        end
    end

    for (genvar j = 0; j < 4; j++) begin : g_column
        logic column_clock;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (forward),
            .test_enable (scan_en),
            .gated_clk   (column_clock)
        );

        logic         column_header;
        logic [127:0] column_data;

        always_ff @(posedge column_clock) begin
            column_header <= ~in_packet;
            column_data   <= head_data;
        end

        assign cur_header[j]          = column_header;
        assign cur_data[128*j +: 128] = column_data;
    end

    // Sum only the rows that lie in the field
    assign sum_valid   = head_valid & in_packet & ({packet_row, row_count} < field_height);
    assign sum_channel = packet_channel;
    assign sum_field   = packet_sequence;

endmodule
