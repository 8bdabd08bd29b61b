// Difference lanes

module difference_lanes #(
    parameter int CANDIDATES = 8,
    localparam int PIXELS = CANDIDATES + 15,
    localparam int HALF_LANES = CANDIDATES / 2,
    localparam int HALF_PIXELS = HALF_LANES + 15
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             scan_en,

    input  logic                             aligned_valid,
    input  logic                             aligned_first_row,
    input  logic                             aligned_last_row,
    input  logic [8:0]                       aligned_tag,
    input  logic [PIXELS-1:0][7:0]           aligned_reference,
    input  logic [15:0][7:0]                 aligned_current,

    output logic                             difference_valid,
    output logic                             difference_first_row,
    output logic                             difference_last_row,
    output logic [8:0]                       difference_tag,
    output logic [CANDIDATES-1:0][15:0][7:0] difference
);

    logic                                copy_clk;
    logic                                copy_valid;
    logic                                copy_first_row;
    logic                                copy_last_row;
    logic [8:0]                          copy_tag;
    logic [HALF_PIXELS-1:0][7:0]         low_reference;
    logic [HALF_PIXELS-1:0][7:0]         high_reference;
    logic [15:0][7:0]                    low_current;
    logic [15:0][7:0]                    high_current;

    logic                                difference_clk;
    logic [CANDIDATES-1:0][15:0][7:0]    difference_next;
    logic [7:0]                          reference_pixel;
    logic [7:0]                          current_pixel;

    // Copy pixels for each half of the lanes
    // Each copy drives four lanes, which halves the fanout of the aligned pixels. The
    // copies are equal by design and must be kept as separate registers.
    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (aligned_valid),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            copy_valid <= 1'b0;
        end else begin
            copy_valid <= aligned_valid;
        end
    end

    always_ff @(posedge copy_clk) begin
        low_reference <= aligned_reference[HALF_PIXELS-1:0];
        high_reference <= aligned_reference[PIXELS-1:HALF_LANES];
        low_current <= aligned_current;
        high_current <= aligned_current;
        copy_first_row <= aligned_first_row;
        copy_last_row <= aligned_last_row;
        copy_tag <= aligned_tag;
    end

    // Take absolute differences
    always_comb begin
        for (int lane = 0; lane < CANDIDATES; lane++) begin
            for (int column = 0; column < 16; column++) begin
                if (lane < HALF_LANES) begin
                    reference_pixel = low_reference[lane + column];
                    current_pixel = low_current[column];
                end else begin
                    reference_pixel = high_reference[lane - HALF_LANES + column];
                    current_pixel = high_current[column];
                end
                if (reference_pixel > current_pixel) begin
                    difference_next[lane][column] = reference_pixel - current_pixel;
                end else begin
                    difference_next[lane][column] = current_pixel - reference_pixel;
                end
            end
        end
    end

    clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (copy_valid),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
        end else begin
            difference_valid <= copy_valid;
        end
    end

    always_ff @(posedge difference_clk) begin
        difference <= difference_next;
        difference_first_row <= copy_first_row;
        difference_last_row <= copy_last_row;
        difference_tag <= copy_tag;
    end

endmodule
