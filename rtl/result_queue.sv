// Result queue

module result_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [63:0] push_word,
    output logic [3:0]  space,
    output logic        result_valid,
    input  logic        result_ready,
    output logic [63:0] result_data
);

    logic [63:0] head_word;
    logic [3:0]  count;
    logic        head_load;
    logic        head_clock;

    fifo #(.WIDTH(64), .DEPTH(8)) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push),
        .push_data (push_word),
        .pop       (head_load),
        .head_data (head_word),
        .count     (count)
    );

    assign space = 4'd8 - count;

    // Move the oldest word into the output register
    assign head_load = (count != 4'd0) & (~result_valid | result_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else if (head_load) begin
            result_valid <= 1'b1;
        end else if (result_ready) begin
            result_valid <= 1'b0;
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
        result_data <= head_word;
    end

endmodule
