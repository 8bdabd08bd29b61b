// Two-entry input buffer

module skid_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             tail_valid;
    logic [WIDTH-1:0] tail_data;
    logic             push;
    logic             pop;
    logic             head_load;
    logic             tail_load;
    logic             full_next;
    logic             head_clock;
    logic             tail_clock;

    assign push = in_valid & in_ready;
    assign pop  = out_valid & out_ready;

    // Refill the head from the tail first, else from the pins
    assign head_load = (pop & tail_valid) | (push & (~out_valid | pop) & ~tail_valid);
    assign tail_load = push & out_valid & ~pop;
    assign full_next = (tail_valid & ~pop) | tail_load;

    // Occupancy and ready
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            tail_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            out_valid  <= (out_valid & ~pop) | tail_valid | push;
            tail_valid <= full_next;
            in_ready   <= ~full_next;
        end
    end

    // Entries
    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clock)
    );

    always_ff @(posedge head_clock) begin
        out_data <= tail_valid ? tail_data : in_data;
    end

    always_ff @(posedge tail_clock) begin
        tail_data <= in_data;
    end

endmodule
