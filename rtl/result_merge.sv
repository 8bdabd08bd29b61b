// Result merge

module result_merge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // oldest accepted header
    input  logic         packet_valid,
    input  logic [105:0] packet_info,

    // local bests at the queue heads
    input  logic [7:0]   best_available,
    input  logic [127:0] best_sad,
    input  logic [71:0]  best_index,
    output logic         pop,

    input  logic [31:0]  lambda,
    input  logic [3:0]   result_space,
    input  logic         estimator_busy,

    output logic         result_push,
    output logic [63:0]  result_word,

    // field end for the estimator
    output logic         field_end,
    output logic [1:0]   field_channel,
    output logic         field_sequence
);

    logic [1:0]  channel;
    logic [6:0]  column;
    logic [5:0]  row;
    logic        parity;
    logic        packet_field_end;
    logic        sequence_bit;
    logic [3:0]  space_needed;
    logic        begin_merge;

    logic        running;
    logic        issuing;
    logic [1:0]  issue_reference;
    logic [7:0]  lambda_latched;
    logic        issue_clock;

    // stage 1: selected bests and predicted vector
    logic        issue_valid;
    logic [1:0]  issue_stage_reference;
    logic [15:0] issue_sad [2];
    logic [8:0]  issue_index [2];
    logic [11:0] issue_pmvx;
    logic [9:0]  issue_pmvy;

    // stage 2: vector differences
    logic        difference_valid;
    logic [1:0]  difference_reference;
    logic [15:0] difference_sad [2];
    logic [8:0]  difference_index [2];
    logic [12:0] difference_x [2];
    logic [10:0] difference_y [2];

    // stage 3: code lengths and distances
    logic        length_valid;
    logic [1:0]  length_reference;
    logic [15:0] length_sad [2];
    logic [8:0]  length_index [2];
    logic [5:0]  length_bits [2];
    logic [12:0] length_distance [2];

    // stage 4: totals
    logic        total_valid;
    logic [1:0]  total_reference;
    logic [8:0]  total_index [2];
    logic [16:0] total_cost [2];
    logic [12:0] total_distance [2];

    logic        winner;
    logic [8:0]  winner_index;
    logic [7:0]  winner_mvx;
    logic [6:0]  winner_mvy;

    assign channel          = packet_info[1:0];
    assign column           = packet_info[8:2];
    assign row              = packet_info[14:9];
    assign parity           = packet_info[15];
    assign packet_field_end = packet_info[16];
    assign sequence_bit     = packet_info[17];

    // Horizontal vector of a candidate in quarter samples
    function automatic logic [7:0] vector_x(input logic half, input logic [4:0] offset);
        return {~half, offset, 2'b00};
    endfunction

    // Vertical vector with the parity correction of references 0 and 2
    function automatic logic [6:0] vector_y(input logic same_parity, input logic field_parity,
                                            input logic [3:0] line);
        logic [6:0] base;
        base = {~line[3], ~line[3], line[2:0], 2'b00};
        if (same_parity) begin
            return base;
        end
        return field_parity ? base - 7'd2 : base + 7'd2;
    endfunction

    // Start a macroblock when every best is in and its words fit
    assign space_needed = packet_field_end ? 4'd8 : 4'd4;
    assign begin_merge  = ~running & packet_valid & (&best_available) & ~estimator_busy
                        & (result_space >= space_needed);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running         <= 1'b0;
            issuing         <= 1'b0;
            issue_reference <= 2'd0;
        end else begin
            if (begin_merge) begin
                running         <= 1'b1;
                issuing         <= 1'b1;
                issue_reference <= 2'd0;
            end else if (issuing) begin
                issue_reference <= issue_reference + 2'd1;
                issuing         <= issue_reference != 2'd3;
            end
            if (pop) begin
                running <= 1'b0;
            end
        end
    end

    // Read the cost factor once per macroblock
    always_ff @(posedge clk) begin
        if (begin_merge) begin
            lambda_latched <= lambda[8*channel +: 8];
        end
    end

    // Pipeline valid flags
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid      <= 1'b0;
            difference_valid <= 1'b0;
            length_valid     <= 1'b0;
            total_valid      <= 1'b0;
        end else begin
            issue_valid      <= issuing;
            difference_valid <= issue_valid;
            length_valid     <= difference_valid;
            total_valid      <= length_valid;
        end
    end

    // Stage 1: pick both halves of one reference
    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issuing),
        .test_enable (scan_en),
        .gated_clk   (issue_clock)
    );

    always_ff @(posedge issue_clock) begin
        issue_stage_reference <= issue_reference;
        issue_pmvx            <= packet_info[18 + 22*issue_reference +: 12];
        issue_pmvy            <= packet_info[30 + 22*issue_reference +: 10];
        for (int h = 0; h < 2; h++) begin
            issue_sad[h]   <= best_sad[16*(2*issue_reference + h) +: 16];
            issue_index[h] <= best_index[9*(2*issue_reference + h) +: 9];
        end
    end

    // Stage 2: subtract the predicted vector
    always_ff @(posedge clk) begin
        difference_reference <= issue_stage_reference;
        for (int h = 0; h < 2; h++) begin
            difference_sad[h]   <= issue_sad[h];
            difference_index[h] <= issue_index[h];
            difference_x[h]     <= 13'(signed'(vector_x(1'(h), issue_index[h][4:0]))) - 13'(signed'(issue_pmvx));
            difference_y[h]     <= 11'(signed'(vector_y(issue_stage_reference[0], parity, issue_index[h][8:5])))
                                 - 11'(signed'(issue_pmvy));
        end
    end

    // Stage 3: code lengths and distance from the predicted vector
    for (genvar h = 0; h < 2; h++) begin : g_half
        logic [12:0] magnitude_x;
        logic [10:0] magnitude_y;
        logic [5:0]  bits_x;
        logic [5:0]  bits_y;

        exp_golomb_length #(.WIDTH(13)) u_length_x (
            .value     (difference_x[h]),
            .magnitude (magnitude_x),
            .length    (bits_x)
        );

        exp_golomb_length #(.WIDTH(11)) u_length_y (
            .value     (difference_y[h]),
            .magnitude (magnitude_y),
            .length    (bits_y)
        );

        always_ff @(posedge clk) begin
            length_sad[h]      <= difference_sad[h];
            length_index[h]    <= difference_index[h];
            length_bits[h]     <= bits_x + bits_y;
            length_distance[h] <= magnitude_x + 13'(magnitude_y);
        end

        // Stage 4: add the weighted cost to the SAD
        always_ff @(posedge clk) begin
            total_index[h]    <= length_index[h];
            total_distance[h] <= length_distance[h];
            total_cost[h]     <= 17'(length_sad[h]) + 17'(lambda_latched) * 17'(length_bits[h]);
        end
    end

    always_ff @(posedge clk) begin
        total_reference <= length_reference;
        length_reference <= difference_reference;
    end

    // Stage 5: lower total wins, then lower distance, then half 0
    assign winner = (total_cost[1] < total_cost[0])
                  | ((total_cost[1] == total_cost[0]) & (total_distance[1] < total_distance[0]));

    assign winner_index = total_index[winner];
    assign winner_mvx   = vector_x(winner, winner_index[4:0]);
    assign winner_mvy   = vector_y(total_reference[0], parity, winner_index[8:5]);

    assign result_push = total_valid;
    assign result_word = {2'b00, channel, total_reference, winner, parity, sequence_bit, column, row,
                          10'(signed'(winner_mvx)), 8'(signed'(winner_mvy)), 7'd0, total_cost[winner]};

    // Release the queues after the last reference
    assign pop            = total_valid & (total_reference == 2'd3);
    assign field_end      = pop & packet_field_end;
    assign field_channel  = channel;
    assign field_sequence = sequence_bit;

endmodule
