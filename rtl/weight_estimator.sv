// Weighted-prediction estimator

module weight_estimator (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // summed window beats
    input  logic         reference_valid,
    input  logic [1:0]   reference_channel,
    input  logic [1:0]   reference_index,
    input  logic         reference_field,
    input  logic [127:0] reference_data,

    // summed current-block rows
    input  logic         current_valid,
    input  logic [1:0]   current_channel,
    input  logic         current_field,
    input  logic [127:0] current_data,

    input  logic [9:0]   field_height,

    // field end after the last macroblock's results
    input  logic         start,
    input  logic [1:0]   start_channel,
    input  logic         start_field,
    output logic         busy,

    // weight words and registers
    output logic         result_push,
    output logic [63:0]  result_word,
    output logic         weight_write,
    output logic [3:0]   weight_address,
    output logic [15:0]  weight_value,
    output logic [3:0]   weights_ready
);

    logic        reference_sum_valid;
    logic [31:0] reference_sum_target;
    logic [11:0] reference_beat_sum;
    logic        current_sum_valid;
    logic [7:0]  current_sum_target;
    logic [11:0] current_beat_sum;

    logic [28:0] reference_sums [32];
    logic [31:0] reference_stale;
    logic [28:0] current_sums [8];
    logic [7:0]  current_stale;

    logic [31:0] reference_clear;
    logic [7:0]  current_clear;
    logic [28:0] reference_base;
    logic [28:0] reference_next;
    logic [28:0] current_base;
    logic [28:0] current_next;

    logic        clearing;
    logic [1:0]  channel;
    logic        field;
    logic [1:0]  reference;
    logic [28:0] current_snapshot;
    logic [28:0] reference_snapshot [4];
    logic [20:0] picture_size;
    logic        snapshot_clock;
    logic        divider_start;
    logic        divider_done;
    logic [6:0]  weight;
    logic [7:0]  offset;
    logic        zero;

    // Add the pixels of each beat
    pixel_sum #(.TAG_WIDTH(5)) u_reference_pixels (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (reference_valid),
        .in_tag    ({reference_channel, reference_index, reference_field}),
        .in_data   (reference_data),
        .out_valid  (reference_sum_valid),
        .out_target (reference_sum_target),
        .out_sum    (reference_beat_sum)
    );

    pixel_sum #(.TAG_WIDTH(3)) u_current_pixels (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (current_valid),
        .in_tag    ({current_channel, current_field}),
        .in_data   (current_data),
        .out_valid  (current_sum_valid),
        .out_target (current_sum_target),
        .out_sum    (current_beat_sum)
    );

    // Register the field end. Its bank is read and cleared in the next cycle, which keeps
    // the merge's pipeline off the accumulator path.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clearing <= 1'b0;
        end else begin
            clearing <= start;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            channel <= start_channel;
            field   <= start_field;
        end
    end

    // Clear one bank of the channel
    for (genvar i = 0; i < 32; i++) begin : g_reference_clear
        assign reference_clear[i] = clearing & (5'(i) == {channel, 2'(i / 2), field});
    end

    for (genvar i = 0; i < 8; i++) begin : g_current_clear
        assign current_clear[i] = clearing & (3'(i) == {channel, field});
    end

    // Accumulate, counting a stale sum as 0. A clear only marks its sums stale, which keeps
    // a reset off the wide sum registers.
    always_comb begin
        reference_base = '0;
        for (int i = 0; i < 32; i++) begin
            if (reference_sum_target[i] && !reference_stale[i] && !reference_clear[i]) begin
                reference_base = reference_base | reference_sums[i];
            end
        end
        current_base = '0;
        for (int i = 0; i < 8; i++) begin
            if (current_sum_target[i] && !current_stale[i] && !current_clear[i]) begin
                current_base = current_base | current_sums[i];
            end
        end
    end

    assign reference_next = reference_base + 29'(reference_beat_sum);
    assign current_next   = current_base + 29'(current_beat_sum);

    for (genvar i = 0; i < 32; i++) begin : g_reference_sum
        logic add;
        logic sum_clock;

        assign add = reference_sum_valid & reference_sum_target[i];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                reference_stale[i] <= 1'b1;
            end else if (add) begin
                reference_stale[i] <= 1'b0;
            end else if (reference_clear[i]) begin
                reference_stale[i] <= 1'b1;
            end
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (add),
            .test_enable (scan_en),
            .gated_clk   (sum_clock)
        );

        logic [28:0] stored;

        always_ff @(posedge sum_clock) begin
            stored <= reference_next;
        end

        assign reference_sums[i] = stored;
    end

    for (genvar i = 0; i < 8; i++) begin : g_current_sum
        logic add;
        logic sum_clock;

        assign add = current_sum_valid & current_sum_target[i];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                current_stale[i] <= 1'b1;
            end else if (add) begin
                current_stale[i] <= 1'b0;
            end else if (current_clear[i]) begin
                current_stale[i] <= 1'b1;
            end
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (add),
            .test_enable (scan_en),
            .gated_clk   (sum_clock)
        );

        logic [28:0] stored;

        always_ff @(posedge sum_clock) begin
            stored <= current_next;
        end

        assign current_sums[i] = stored;
    end

    // Take the sums of the finished field
    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (clearing),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
        picture_size     <= {field_height, 11'b0} - {4'b0, field_height, 7'b0};
        current_snapshot <= current_stale[{channel, field}] ? 29'd0 : current_sums[{channel, field}];
        for (int k = 0; k < 4; k++) begin
            reference_snapshot[k] <= reference_stale[{channel, 2'(k), field}]
                                   ? 29'd0 : reference_sums[{channel, 2'(k), field}];
        end
    end

    // Run the divider once per reference
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy          <= 1'b0;
            divider_start <= 1'b0;
            reference     <= 2'd0;
            weights_ready <= 4'd0;
        end else begin
            divider_start <= 1'b0;
            weights_ready <= 4'd0;
            if (start) begin
                busy      <= 1'b1;
                reference <= 2'd0;
            end else if (clearing) begin
                divider_start <= 1'b1;
            end else if (divider_done) begin
                reference <= reference + 2'd1;
                if (reference == 2'd3) begin
                    busy                   <= 1'b0;
                    weights_ready[channel] <= 1'b1;
                end else begin
                    divider_start <= 1'b1;
                end
            end
        end
    end

    weight_divider u_divider (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (divider_start),
        .current_sum   (current_snapshot),
        .reference_sum (reference_snapshot[reference]),
        .picture_size  (picture_size),
        .done          (divider_done),
        .weight        (weight),
        .offset        (offset),
        .zero          (zero)
    );

    // Queue the weight word and store the register
    assign result_push    = divider_done;
    assign result_word    = {2'b01, channel, reference, zero, 1'b0, field, 39'd0, 1'b0, weight, offset};
    assign weight_write   = divider_done;
    assign weight_address = {channel, reference};
    assign weight_value   = {1'b0, weight, offset};

endmodule
