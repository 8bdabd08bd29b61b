// Adder trees and accumulators

module sad_accumulator #(
    parameter int CANDIDATES = 8
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             scan_en,

    input  logic                             difference_valid,
    input  logic                             difference_first_row,
    input  logic                             difference_last_row,
    input  logic [8:0]                       difference_tag,
    input  logic [CANDIDATES-1:0][15:0][7:0] difference,

    output logic                             sum_valid,
    output logic                             sum_last_row,
    output logic [8:0]                       sum_tag,
    output logic [CANDIDATES-1:0][15:0]      sum_sad
);

    logic                              partial_clk;
    logic                              partial_valid;
    logic                              partial_first_row;
    logic                              partial_last_row;
    logic [8:0]                        partial_tag;
    logic [CANDIDATES-1:0][3:0][9:0]   partial;
    logic [CANDIDATES-1:0][3:0][9:0]   partial_next;

    logic                              row_clk;
    logic                              row_valid;
    logic                              row_first_row;
    logic                              row_last_row;
    logic [8:0]                        row_tag;
    logic [CANDIDATES-1:0][11:0]       row_sad;
    logic [CANDIDATES-1:0][11:0]       row_sad_next;

    logic                              sum_clk;
    logic [CANDIDATES-1:0][15:0]       sum_next;

    // Add four differences per partial sum
    always_comb begin
        for (int lane = 0; lane < CANDIDATES; lane++) begin
            for (int quarter = 0; quarter < 4; quarter++) begin
                partial_next[lane][quarter] = 10'(difference[lane][4 * quarter])
                                            + 10'(difference[lane][4 * quarter + 1])
                                            + 10'(difference[lane][4 * quarter + 2])
                                            + 10'(difference[lane][4 * quarter + 3]);
            end
        end
    end

    clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (difference_valid),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= difference_valid;
        end
    end

    always_ff @(posedge partial_clk) begin
        partial <= partial_next;
        partial_first_row <= difference_first_row;
        partial_last_row <= difference_last_row;
        partial_tag <= difference_tag;
    end

    // Add the partial sums of each row
    always_comb begin
        for (int lane = 0; lane < CANDIDATES; lane++) begin
            row_sad_next[lane] = 12'(partial[lane][0])
                               + 12'(partial[lane][1])
                               + 12'(partial[lane][2])
                               + 12'(partial[lane][3]);
        end
    end

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= partial_valid;
        end
    end

    always_ff @(posedge row_clk) begin
        row_sad <= row_sad_next;
        row_first_row <= partial_first_row;
        row_last_row <= partial_last_row;
        row_tag <= partial_tag;
    end

    // Accumulate rows, restarting at row 0
    always_comb begin
        for (int lane = 0; lane < CANDIDATES; lane++) begin
            if (row_first_row) begin
                sum_next[lane] = 16'(row_sad[lane]);
            end else begin
                sum_next[lane] = sum_sad[lane] + 16'(row_sad[lane]);
            end
        end
    end

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (row_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= row_valid;
        end
    end

    always_ff @(posedge sum_clk) begin
        sum_sad <= sum_next;
        sum_last_row <= row_last_row;
        sum_tag <= row_tag;
    end

endmodule
