// Packet table

module packet_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  reference_served,

    input  logic        header_valid,
    input  logic [1:0]  header_channel,
    input  logic        header_buffer,
    input  logic [1:0]  header_column,
    input  logic        header_parity,
    input  logic [87:0] header_vectors,
    input  logic        packet_done,
    input  logic [1:0]  packet_channel,
    input  logic        packet_buffer,
    input  logic        update_done,
    input  logic [1:0]  update_channel,

    input  logic        search_start,
    output logic        head_ready,
    output logic [1:0]  head_channel,
    output logic        head_buffer,
    output logic [1:0]  head_column,

    input  logic [1:0]  lookup_channel,
    input  logic        lookup_buffer,
    output logic [11:0] lookup_vector_x,
    output logic [9:0]  lookup_vector_y,
    output logic        lookup_parity
);

    logic [3:0][21:0] reference_vectors;
    logic [11:0]      predicted_x;
    logic [9:0]       predicted_y;

    logic [7:0]       entry_clk;
    logic [1:0]       entry_column [8];
    logic [11:0]      entry_vector_x [8];
    logic [9:0]       entry_vector_y [8];
    logic             entry_parity [8];

    logic [1:0]       order_channel [8];
    logic             order_buffer [8];
    logic [3:0]       order_write;
    logic [3:0]       order_read;
    logic [2:0]       head_entry;

    logic [1:0]       credit [4];

    // Pick the predicted vector of our reference
    assign reference_vectors = header_vectors;
    assign predicted_x = reference_vectors[reference_served][11:0];
    assign predicted_y = reference_vectors[reference_served][21:12];

    // Store header fields per channel and buffer
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (header_valid && {header_channel, header_buffer} == 3'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[entry])
        );

        logic [1:0]  column;
        logic [11:0] vector_x;
        logic [9:0]  vector_y;
        logic        parity;

        always_ff @(posedge entry_clk[entry]) begin
            column <= header_column;
            vector_x <= predicted_x;
            vector_y <= predicted_y;
            parity <= header_parity;
        end

        assign entry_column[entry] = column;
        assign entry_vector_x[entry] = vector_x;
        assign entry_vector_y[entry] = vector_y;
        assign entry_parity[entry] = parity;
    end

    // Queue complete packets in arrival order
    always_ff @(posedge clk) begin
        if (packet_done) begin
            order_channel[order_write[2:0]] <= packet_channel;
            order_buffer[order_write[2:0]] <= packet_buffer;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            order_write <= '0;
            order_read <= '0;
        end else begin
            if (packet_done) begin
                order_write <= order_write + 4'd1;
            end
            if (search_start) begin
                order_read <= order_read + 4'd1;
            end
        end
    end

    // Count updates not yet taken by a search
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int channel = 0; channel < 4; channel++) begin
                credit[channel] <= '0;
            end
        end else begin
            for (int channel = 0; channel < 4; channel++) begin
                case ({update_done && update_channel == 2'(channel),
                       search_start && head_channel == 2'(channel)})
                    2'b10: credit[channel] <= credit[channel] + 2'd1;
                    2'b01: credit[channel] <= credit[channel] - 2'd1;
                    default: credit[channel] <= credit[channel];
                endcase
            end
        end
    end

    // Offer the oldest packet once its window is complete
    assign head_channel = order_channel[order_read[2:0]];
    assign head_buffer = order_buffer[order_read[2:0]];
    assign head_entry = {head_channel, head_buffer};
    assign head_column = entry_column[head_entry];
    assign head_ready = (order_write != order_read) && (credit[head_channel] != 2'd0);

    // Read the header of the macroblock being compared
    assign lookup_vector_x = entry_vector_x[{lookup_channel, lookup_buffer}];
    assign lookup_vector_y = entry_vector_y[{lookup_channel, lookup_buffer}];
    assign lookup_parity = entry_parity[{lookup_channel, lookup_buffer}];

endmodule
