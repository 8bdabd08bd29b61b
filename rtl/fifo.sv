// Register FIFO

module fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4,
    localparam int POINTER_WIDTH = $clog2(DEPTH),
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   push,
    input  logic [WIDTH-1:0]       push_data,
    input  logic                   pop,
    output logic [WIDTH-1:0]       head_data,
    output logic [COUNT_WIDTH-1:0] count
);

    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [WIDTH-1:0]         entries [DEPTH];

    // Pointers and count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    // Entries, each behind its own clock gate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clock;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_pointer == POINTER_WIDTH'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        logic [WIDTH-1:0] stored;

        always_ff @(posedge entry_clock) begin
            stored <= push_data;
        end

        assign entries[i] = stored;
    end

    assign head_data = entries[read_pointer];

endmodule
