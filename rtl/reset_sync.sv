// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    output logic rst_n
);

    // Assertion is synchronized too, since no scan flop has an asynchronous reset
    sync_2ff #(.WIDTH(1)) u_sync (
        .clk (clk),
        .d   (rst_n_pin),
        .q   (rst_n)
    );

endmodule
