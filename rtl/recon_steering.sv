// Window beat steering

module recon_steering (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // head of the input buffer
    input  logic          head_valid,
    output logic          head_ready,
    input  logic [15:0]   head_tag,
    input  logic [127:0]  head_data,

    // finished searches
    input  logic [7:0]    best_valid,
    input  logic [15:0]   best_channel,

    // column registers towards the partitions
    output logic [7:0]    win_valid,
    output logic [7:0]    win_channel,
    output logic [19:0]   win_line,
    output logic [7:0]    win_slot,
    output logic [3:0]    win_last,
    output logic [511:0]  win_data,

    // beats to add to the reference sums
    output logic          sum_valid,
    output logic [1:0]    sum_channel,
    output logic [1:0]    sum_reference,
    output logic          sum_field,

    output logic          dropped
);

    logic [1:0] channel;
    logic [1:0] reference;
    logic       half;
    logic       last;
    logic       start;
    logic [2:0] partition;
    logic [4:0] pair;
    logic       discard;
    logic       allow;
    logic       forward;

    // Updates forwarded minus searches finished, per partition and channel
    logic [1:0]  updates_ahead [32];
    logic [31:0] synchronized;

    assign channel   = head_tag[1:0];
    assign reference = head_tag[3:2];
    assign half      = head_tag[4];
    assign last      = head_tag[12];
    assign start     = head_tag[15];
    assign partition = {reference, half};
    assign pair      = {partition, channel};

    // Gate the head beat
    assign discard = ~synchronized[pair] & ~start;
    assign allow   = start ? (updates_ahead[pair] == 2'd0) : (updates_ahead[pair] <= 2'd1);
    assign forward = head_valid & ~discard & allow;

    assign head_ready = discard | allow;
    assign dropped    = head_valid & discard;

    // Count updates and searches per pair
    for (genvar p = 0; p < 8; p++) begin : g_partition
        for (genvar c = 0; c < 4; c++) begin : g_channel
            localparam logic [4:0] PAIR = 5'(p * 4 + c);
            logic increment;
            logic decrement;

            assign increment = forward & last & (pair == PAIR);
            assign decrement = best_valid[p] & (best_channel[2*p +: 2] == 2'(c));

            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    updates_ahead[PAIR] <= 2'd0;
                    synchronized[PAIR]  <= 1'b0;
                end else begin
                    if (increment && !decrement) begin
                        updates_ahead[PAIR] <= updates_ahead[PAIR] + 2'd1;
                    end else if (decrement && !increment) begin
                        updates_ahead[PAIR] <= updates_ahead[PAIR] - 2'd1;
                    end
                    if (forward && start && pair == PAIR) begin
                        synchronized[PAIR] <= 1'b1;
                    end
                end
            end
        end
    end

    // Column registers, one per reference
    for (genvar j = 0; j < 4; j++) begin : g_column
        logic load;
        logic column_clock;

        assign load = forward & (reference == 2'(j));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                win_valid[2*j]   <= 1'b0;
                win_valid[2*j+1] <= 1'b0;
            end else begin
                win_valid[2*j]   <= load & ~half;
                win_valid[2*j+1] <= load & half;
            end
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (column_clock)
        );

        logic [1:0]   column_channel;
        logic [4:0]   column_line;
        logic [1:0]   column_slot;
        logic         column_last;
        logic [127:0] column_data;

        always_ff @(posedge column_clock) begin
            column_channel <= channel;
            column_line    <= head_tag[9:5];
            column_slot    <= head_tag[11:10];
            column_last    <= last;
            column_data    <= head_data;
        end

        assign win_channel[2*j +: 2]  = column_channel;
        assign win_line[5*j +: 5]     = column_line;
        assign win_slot[2*j +: 2]     = column_slot;
        assign win_last[j]            = column_last;
        assign win_data[128*j +: 128] = column_data;
    end

    // Pass summed beats to the estimator
    assign sum_valid     = forward & head_tag[13];
    assign sum_channel   = channel;
    assign sum_reference = reference;
    assign sum_field     = head_tag[14];

endmodule
