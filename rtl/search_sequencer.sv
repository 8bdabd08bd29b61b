// Search sequencer

module search_sequencer (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       half,
    input  logic       write_now,

    input  logic       head_ready,
    input  logic [1:0] head_channel,
    input  logic       head_buffer,
    input  logic [1:0] head_column,
    output logic       search_start,

    output logic       read_issue,
    output logic [1:0] read_channel,
    output logic       read_buffer,
    output logic [3:0] read_offset,
    output logic [1:0] read_group,
    output logic [3:0] read_row,
    output logic [4:0] read_line,
    output logic [2:0] read_column
);

    logic read_valid;
    logic last_read;

    // Replay the held read when a write takes the macros
    assign read_issue = read_valid & ~write_now;
    assign last_read = (read_offset == 4'd15) & (read_group == 2'd3) & (read_row == 4'd15);

    // Start the next macroblock in the cycle after the last read
    assign search_start = head_ready & (~read_valid | (read_issue & last_read));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else if (search_start) begin
            read_valid <= 1'b1;
        end else if (read_issue & last_read) begin
            read_valid <= 1'b0;
        end
    end

    // Step rows, then groups, then vertical offsets
    // The first word column is 2x - 4 + g for half 0 and 2x + g for half 1, modulo 8.
    always_ff @(posedge clk) begin
        if (search_start) begin
            read_channel <= head_channel;
            read_buffer <= head_buffer;
            read_offset <= '0;
            read_group <= '0;
            read_row <= '0;
            read_line <= '0;
            read_column <= {head_column[1] ^ ~half, head_column[0], 1'b0};
        end else if (read_issue) begin
            read_row <= read_row + 4'd1;
            if (read_row != 4'd15) begin
                read_line <= read_line + 5'd1;
            end else if (read_group != 2'd3) begin
                read_group <= read_group + 2'd1;
                read_line <= {1'b0, read_offset};
                read_column <= read_column + 3'd1;
            end else begin
                read_group <= '0;
                read_offset <= read_offset + 4'd1;
                read_line <= {1'b0, read_offset} + 5'd1;
                read_column <= read_column - 3'd3;
            end
        end
    end

endmodule
