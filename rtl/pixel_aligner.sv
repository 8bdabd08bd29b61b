// Pixel aligner

module pixel_aligner #(
    parameter int CANDIDATES = 8,
    localparam int PIXELS = CANDIDATES + 15
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   read_issue,
    input  logic [1:0]             read_rotation,
    input  logic                   read_first_row,
    input  logic                   read_last_row,
    input  logic [8:0]             read_tag,
    input  logic [3:0][63:0]       window_read_data,
    input  logic [127:0]           current_read_data,

    output logic                   aligned_valid,
    output logic                   aligned_first_row,
    output logic                   aligned_last_row,
    output logic [8:0]             aligned_tag,
    output logic [PIXELS-1:0][7:0] aligned_reference,
    output logic [15:0][7:0]       aligned_current
);

    logic                   macro_valid;
    logic [1:0]             macro_rotation;
    logic                   macro_first_row;
    logic                   macro_last_row;
    logic [8:0]             macro_tag;
    logic [3:0]             macro_bank_used;

    logic [3:0]             bank_clk;
    logic                   data_clk;
    logic                   data_valid;
    logic [3:0][63:0]       data_window;
    logic [127:0]           data_current;
    logic [1:0]             data_rotation;
    logic                   data_first_row;
    logic                   data_last_row;
    logic [8:0]             data_tag;

    logic                   aligned_clk;
    logic [PIXELS-1:0][7:0] rotated;

    // Follow the read through the macros
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            macro_valid <= 1'b0;
        end else begin
            macro_valid <= read_issue;
        end
    end

    always_ff @(posedge clk) begin
        macro_rotation <= read_rotation;
        macro_first_row <= read_first_row;
        macro_last_row <= read_last_row;
        macro_tag <= read_tag;
    end

    // Register the read data of the banks that were read
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            macro_bank_used[bank] = 2'(bank) != 2'(macro_rotation + 2'd3);
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        clock_gate u_bank_gate (
            .clk         (clk),
            .enable      (macro_valid & macro_bank_used[bank]),
            .test_enable (scan_en),
            .gated_clk   (bank_clk[bank])
        );

        logic [63:0] word;

        always_ff @(posedge bank_clk[bank]) begin
            word <= window_read_data[bank];
        end

        assign data_window[bank] = word;
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (macro_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= macro_valid;
        end
    end

    always_ff @(posedge data_clk) begin
        data_current <= current_read_data;
        data_rotation <= macro_rotation;
        data_first_row <= macro_first_row;
        data_last_row <= macro_last_row;
        data_tag <= macro_tag;
    end

    // Rotate the words into column order
    // Word k of the window row comes from bank (w0 + k) mod 4.
    always_comb begin
        for (int pixel = 0; pixel < PIXELS; pixel++) begin
            rotated[pixel] = data_window[2'(data_rotation + 2'(pixel / 8))][8 * (pixel % 8) +: 8];
        end
    end

    // Register aligned pixels
    clock_gate u_aligned_gate (
        .clk         (clk),
        .enable      (data_valid),
        .test_enable (scan_en),
        .gated_clk   (aligned_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aligned_valid <= 1'b0;
        end else begin
            aligned_valid <= data_valid;
        end
    end

    always_ff @(posedge aligned_clk) begin
        aligned_reference <= rotated;
        aligned_current <= data_current;
        aligned_first_row <= data_first_row;
        aligned_last_row <= data_last_row;
        aligned_tag <= data_tag;
    end

endmodule
