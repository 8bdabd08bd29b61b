// Core register file

module register_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // ring request, held by the ring domain while request is high
    input  logic        request,
    input  logic        request_write,
    input  logic [7:0]  request_address,
    input  logic [15:0] request_data,
    output logic        acknowledge,
    output logic [15:0] read_data,
    output logic        read_error,

    // updates from the core
    input  logic        weight_write,
    input  logic [3:0]  weight_address,
    input  logic [15:0] weight_value,
    input  logic [3:0]  weights_ready,
    input  logic        cur_dropped,
    input  logic        recon_dropped,

    output logic [9:0]  field_height,
    output logic [31:0] lambda
);

    localparam logic [15:0] IDENT = 16'h4D45;

    logic        request_synchronized;
    logic        armed;
    logic        access;
    logic        write;
    logic        address_valid;
    logic        writable;
    logic [15:0] value;
    logic [5:0]  status;
    logic [15:0] weights [16];

    sync_2ff #(.WIDTH(1)) u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_synchronized)
    );

    // Serve a request once, and only after it was seen low since reset
    assign access = request_synchronized & armed & ~acknowledge;
    assign write  = access & request_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed       <= 1'b0;
            acknowledge <= 1'b0;
        end else if (!request_synchronized) begin
            armed       <= 1'b1;
            acknowledge <= 1'b0;
        end else if (access) begin
            armed       <= 1'b0;
            acknowledge <= 1'b1;
        end
    end

    // Decode the address
    always_comb begin
        address_valid = 1'b1;
        writable      = 1'b0;
        value         = 16'd0;
        casez (request_address)
            8'h00: value = IDENT;
            8'h01: begin
                value    = {6'd0, field_height};
                writable = 1'b1;
            end
            8'h02: begin
                value    = {10'd0, status};
                writable = 1'b1;
            end
            8'b0000_01??: begin
                value    = {8'd0, lambda[8*request_address[1:0] +: 8]};
                writable = 1'b1;
            end
            8'b0001_????: value = weights[request_address[3:0]];
            default: address_valid = 1'b0;
        endcase
    end

    // Hold the answer while acknowledge is high
    always_ff @(posedge clk) begin
        if (access) begin
            read_error <= ~address_valid | (request_write & ~writable);
            read_data  <= (address_valid & ~request_write) ? value : 16'd0;
        end
    end

    // Writable registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            field_height <= 10'd540;
            lambda       <= {4{8'd4}};
        end else if (write) begin
            if (request_address == 8'h01) begin
                field_height <= request_data[9:0];
            end
            for (int c = 0; c < 4; c++) begin
                if (request_address == 8'(4 + c)) begin
                    lambda[8*c +: 8] <= request_data[7:0];
                end
            end
        end
    end

    // A bit set by the core in the cycle of a clearing write stays set
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status <= 6'd0;
        end else begin
            status <= (status & ~((write && request_address == 8'h02) ? request_data[5:0] : 6'd0))
                    | {recon_dropped, cur_dropped, weights_ready};
        end
    end

    // Weights, written whole
    for (genvar i = 0; i < 16; i++) begin : g_weight
        logic weight_clock;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (~rst_n | (weight_write & weight_address == 4'(i))),
            .test_enable (scan_en),
            .gated_clk   (weight_clock)
        );

        logic [15:0] stored;

        always_ff @(posedge weight_clock) begin
            if (!rst_n) begin
                stored <= 16'h4000;
            end else begin
                stored <= weight_value;
            end
        end

        assign weights[i] = stored;
    end

endmodule
