// Local best

module local_best #(
    parameter int CANDIDATES = 8
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic                        half,
    input  logic                        opposite_parity,

    input  logic                        sum_valid,
    input  logic                        sum_last_row,
    input  logic [8:0]                  sum_tag,
    input  logic [CANDIDATES-1:0][15:0] sum_sad,

    output logic [1:0]                  lookup_channel,
    output logic                        lookup_buffer,
    input  logic [11:0]                 lookup_vector_x,
    input  logic [9:0]                  lookup_vector_y,
    input  logic                        lookup_parity,

    output logic                        best_valid,
    output logic [1:0]                  best_channel,
    output logic [15:0]                 best_sad,
    output logic [8:0]                  best_index
);

    logic                        capture;
    logic                        captured_clk;
    logic [CANDIDATES-1:0][15:0] captured_sad;
    logic [1:0]                  captured_channel;
    logic [3:0]                  captured_offset;
    logic [1:0]                  captured_group;
    logic [11:0]                 captured_vector_x;
    logic [9:0]                  captured_vector_y;
    logic                        captured_parity;

    logic                        scan_active;
    logic [2:0]                  lane;
    logic [7:0]                  vector_x;
    logic [4:0]                  vertical_offset;
    logic [6:0]                  vector_y;

    logic                        candidate_valid;
    logic                        candidate_first;
    logic                        candidate_last;
    logic [1:0]                  candidate_channel;
    logic [15:0]                 candidate_sad;
    logic [8:0]                  candidate_index;
    logic [12:0]                 candidate_error_x;
    logic [11:0]                 candidate_error_y;

    logic [11:0]                 magnitude_x;
    logic [10:0]                 magnitude_y;

    logic                        scored_valid;
    logic                        scored_first;
    logic                        scored_last;
    logic [1:0]                  scored_channel;
    logic [15:0]                 scored_sad;
    logic [8:0]                  scored_index;
    logic [11:0]                 scored_distance;

    logic [11:0]                 best_distance;
    logic                        better;

    // Capture the eight sums after row 15 of a group
    // The accumulators restart on the next group's first row, so the sums are copied here and
    // compared one lane per cycle. Groups are at least 16 cycles apart, and a scan takes 8.
    assign capture = sum_valid & sum_last_row;
    assign lookup_channel = sum_tag[8:7];
    assign lookup_buffer = sum_tag[6];

    clock_gate u_captured_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (captured_clk)
    );

    always_ff @(posedge captured_clk) begin
        captured_sad <= sum_sad;
        captured_channel <= sum_tag[8:7];
        captured_offset <= sum_tag[5:2];
        captured_group <= sum_tag[1:0];
        captured_vector_x <= lookup_vector_x;
        captured_vector_y <= lookup_vector_y;
        captured_parity <= lookup_parity;
    end

    // Scan the lanes in index order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_active <= 1'b0;
        end else if (capture) begin
            scan_active <= 1'b1;
        end else if (lane == 3'(CANDIDATES - 1)) begin
            scan_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            lane <= '0;
        end else if (scan_active) begin
            lane <= lane + 3'd1;
        end
    end

    // Measure the candidate against the predicted vector
    // In quarter samples 4h is {~half, g, i, 00} as a signed value. The vertical vector 4v + c
    // takes the parity correction c of +2 or -2 as {v, 10} or {v - 1, 10}.
    assign vector_x = {~half, captured_group, lane, 2'b00};
    assign vertical_offset = {~captured_offset[3], ~captured_offset[3], captured_offset[2:0]};

    always_comb begin
        if (!opposite_parity) begin
            vector_y = {vertical_offset, 2'b00};
        end else if (!captured_parity) begin
            vector_y = {vertical_offset, 2'b10};
        end else begin
            vector_y = {vertical_offset - 5'd1, 2'b10};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= scan_active;
        end
    end

    always_ff @(posedge clk) begin
        candidate_first <= (captured_offset == 4'd0) & (captured_group == 2'd0) & (lane == 3'd0);
        candidate_last <= (captured_offset == 4'd15) & (captured_group == 2'd3) & (lane == 3'(CANDIDATES - 1));
        candidate_channel <= captured_channel;
        candidate_sad <= captured_sad[lane];
        candidate_index <= {captured_offset, captured_group, lane};
        candidate_error_x <= 13'($signed(vector_x)) - 13'($signed(captured_vector_x));
        candidate_error_y <= 12'($signed(vector_y)) - 12'($signed(captured_vector_y));
    end

    // Add the absolute vector errors
    always_comb begin
        if (candidate_error_x[12]) begin
            magnitude_x = 12'(-candidate_error_x);
        end else begin
            magnitude_x = candidate_error_x[11:0];
        end
        if (candidate_error_y[11]) begin
            magnitude_y = 11'(-candidate_error_y);
        end else begin
            magnitude_y = candidate_error_y[10:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scored_valid <= 1'b0;
        end else begin
            scored_valid <= candidate_valid;
        end
    end

    always_ff @(posedge clk) begin
        scored_first <= candidate_first;
        scored_last <= candidate_last;
        scored_channel <= candidate_channel;
        scored_sad <= candidate_sad;
        scored_index <= candidate_index;
        scored_distance <= magnitude_x + 12'(magnitude_y);
    end

    // Keep the lowest SAD, then the lowest distance, then the earliest candidate
    assign better = {scored_sad, scored_distance} < {best_sad, best_distance};

    always_ff @(posedge clk) begin
        if (scored_valid & (scored_first | better)) begin
            best_channel <= scored_channel;
            best_sad <= scored_sad;
            best_distance <= scored_distance;
            best_index <= scored_index;
        end
    end

    // Report the macroblock after its last candidate
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
        end else begin
            best_valid <= scored_valid & scored_last;
        end
    end

endmodule
