// Pipelined sum of 16 pixels

module pixel_sum #(
    parameter int TAG_WIDTH = 4,
    localparam int TARGETS = 2 ** TAG_WIDTH
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 in_valid,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [127:0]         in_data,
    output logic                 out_valid,
    output logic [TARGETS-1:0]   out_target,
    output logic [11:0]          out_sum
);

    logic                 quarter_valid;
    logic [TAG_WIDTH-1:0] quarter_tag;
    logic [9:0]           quarter_sums [4];
    logic                 quarter_clock;
    logic                 total_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quarter_valid <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            quarter_valid <= in_valid;
            out_valid     <= quarter_valid;
        end
    end

    // Add four pixels per quarter
    clock_gate u_quarter_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (quarter_clock)
    );

    always_ff @(posedge quarter_clock) begin
        quarter_tag <= in_tag;
        for (int q = 0; q < 4; q++) begin
            quarter_sums[q] <= 10'(in_data[32*q +: 8])
                             + 10'(in_data[32*q+8 +: 8])
                             + 10'(in_data[32*q+16 +: 8])
                             + 10'(in_data[32*q+24 +: 8]);
        end
    end

    // Add the quarters
    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (quarter_valid),
        .test_enable (scan_en),
        .gated_clk   (total_clock)
    );

    // Decode the tag ahead of the accumulators
    always_ff @(posedge total_clock) begin
        out_target <= TARGETS'(1) << quarter_tag;
        out_sum <= 12'(quarter_sums[0]) + 12'(quarter_sums[1])
                 + 12'(quarter_sums[2]) + 12'(quarter_sums[3]);
    end

endmodule
