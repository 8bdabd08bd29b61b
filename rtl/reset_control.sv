// Core reset control

module reset_control (
    input  logic clk,
    input  logic core_rst_n,
    output logic partition_rst_n,
    output logic logic_rst_n,
    output logic core_active
);

    logic       synchronized_rst_n;
    logic [2:0] pipeline;
    logic       released;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_pin (core_rst_n),
        .rst_n     (synchronized_rst_n)
    );

    // Carry the reset across the spine to the partitions
    always_ff @(posedge clk) begin
        pipeline <= {pipeline[1:0], synchronized_rst_n};
        released <= pipeline[2];
    end

    assign partition_rst_n = pipeline[2];

    // Assert with the synchronizer but release one stage after the partitions,
    // so no local best from before the reset reaches the merge
    assign logic_rst_n = synchronized_rst_n & released;

    // Tell the ring domain that the core logic is in reset
    always_ff @(posedge clk) begin
        core_active <= logic_rst_n;
    end

endmodule
