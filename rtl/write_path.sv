// Input registers and write path

module write_path (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             win_valid,
    input  logic [1:0]       win_channel,
    input  logic [4:0]       win_line,
    input  logic [1:0]       win_slot,
    input  logic             win_last,
    input  logic [127:0]     win_data,
    input  logic             cur_valid,
    input  logic             cur_header,
    input  logic [127:0]     cur_data,

    input  logic             read_issue,
    input  logic [1:0]       read_channel,
    input  logic             read_buffer,
    input  logic [3:0]       read_row,
    input  logic [4:0]       read_line,
    input  logic [2:0]       read_column,

    output logic             write_now,
    output logic [3:0]       window_enable,
    output logic [3:0]       window_write,
    output logic [3:0][7:0]  window_address,
    output logic [3:0][63:0] window_write_data,
    output logic             current_enable,
    output logic             current_write,
    output logic [6:0]       current_address,
    output logic [127:0]     current_write_data,

    output logic             header_valid,
    output logic [1:0]       header_channel,
    output logic             header_buffer,
    output logic [1:0]       header_column,
    output logic             header_parity,
    output logic [87:0]      header_vectors,
    output logic             packet_done,
    output logic [1:0]       packet_channel,
    output logic             packet_buffer,
    output logic             update_done,
    output logic [1:0]       update_channel
);

    logic         window_clk;
    logic         window_beat_valid;
    logic [1:0]   window_beat_channel;
    logic [4:0]   window_beat_line;
    logic [1:0]   window_beat_slot;
    logic         window_beat_last;
    logic [127:0] window_beat_data;

    logic         current_clk;
    logic         current_beat_valid;
    logic         current_beat_header;
    logic [127:0] current_beat_data;

    logic         packet_active;
    logic [3:0]   packet_row;
    logic [3:0]   write_buffer;
    logic         row_write;
    logic [3:0]   read_wrapped;
    logic [3:0]   read_skipped;

    // Hold window beats
    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (win_valid),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_beat_valid <= 1'b0;
        end else begin
            window_beat_valid <= win_valid;
        end
    end

    always_ff @(posedge window_clk) begin
        window_beat_channel <= win_channel;
        window_beat_line <= win_line;
        window_beat_slot <= win_slot;
        window_beat_last <= win_last;
        window_beat_data <= win_data;
    end

    // Hold current-block beats
    clock_gate u_current_gate (
        .clk         (clk),
        .enable      (cur_valid),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_beat_valid <= 1'b0;
        end else begin
            current_beat_valid <= cur_valid;
        end
    end

    always_ff @(posedge current_clk) begin
        current_beat_header <= cur_header;
        current_beat_data <= cur_data;
    end

    // Split beats into headers and rows
    // A header bit inside a packet is ignored, as the top does, so a packet always has 16 rows.
    assign header_valid = current_beat_valid & current_beat_header & ~packet_active;
    assign row_write = current_beat_valid & packet_active;
    assign packet_done = row_write & (packet_row == 4'd15);

    assign header_channel = current_beat_data[1:0];
    assign header_buffer = write_buffer[header_channel];
    assign header_column = current_beat_data[3:2];
    assign header_parity = current_beat_data[15];
    assign header_vectors = current_beat_data[111:24];

    // Track the packet being stored
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            packet_active <= 1'b0;
            write_buffer <= '0;
        end else if (header_valid) begin
            packet_active <= 1'b1;
            write_buffer[header_channel] <= ~header_buffer;
        end else if (packet_done) begin
            packet_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (header_valid) begin
            packet_channel <= header_channel;
            packet_buffer <= header_buffer;
            packet_row <= '0;
        end else if (row_write) begin
            packet_row <= packet_row + 4'd1;
        end
    end

    // Count completed window updates
    assign update_done = window_beat_valid & window_beat_last;
    assign update_channel = window_beat_channel;

    // Let writes take the macros
    assign write_now = window_beat_valid | row_write;

    // Steer the window banks
    // Bank b holds the read's word column w0 + ((b - w0) mod 4), so its address bit flips
    // for the banks below w0 mod 4. The fourth word is never used and its bank stays idle.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            read_wrapped[bank] = bank < read_column[1:0];
            read_skipped[bank] = 2'(bank) == 2'(read_column[1:0] + 2'd3);
            window_write[bank] = window_beat_valid & (window_beat_slot[0] == 1'(bank >> 1));
            window_enable[bank] = window_write[bank] | (read_issue & ~read_skipped[bank]);
            if (window_beat_valid) begin
                window_address[bank] = {window_beat_channel, window_beat_line, window_beat_slot[1]};
            end else begin
                window_address[bank] = {read_channel, read_line, read_column[2] ^ read_wrapped[bank]};
            end
            if (bank % 2 == 1) begin
                window_write_data[bank] = window_beat_data[127:64];
            end else begin
                window_write_data[bank] = window_beat_data[63:0];
            end
        end
    end

    // Steer the current store
    assign current_write = row_write;
    assign current_enable = row_write | read_issue;
    assign current_write_data = current_beat_data;

    always_comb begin
        if (row_write) begin
            current_address = {packet_channel, packet_buffer, packet_row};
        end else begin
            current_address = {read_channel, read_buffer, read_row};
        end
    end

endmodule
