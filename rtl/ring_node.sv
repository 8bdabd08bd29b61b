// Register ring node

module ring_node (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [15:0] in_data,
    output logic        out_valid,
    output logic [15:0] out_data,

    // request to the core, held while request is high
    output logic        request,
    output logic        request_write,
    output logic [7:0]  request_address,
    output logic [15:0] request_data,
    input  logic        acknowledge,
    input  logic [15:0] read_data,
    input  logic        read_error,
    input  logic        core_active
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT,
        ACCESS,
        SEND_COMMAND,
        SEND_DATA
    } state_t;

    state_t      state;
    logic        acknowledge_synchronized;
    logic        core_running;
    logic        second_word;
    logic        taking;
    logic        is_command;
    logic        is_data;
    logic        for_node;
    logic        take;
    logic        bounce;
    logic [15:0] command_word;
    logic        forward_valid;
    logic [15:0] forward_word;
    logic        response_error;
    logic [15:0] response_value;
    logic [15:0] response_command;
    logic [15:0] response_data;
    logic        out_is_command;
    logic        held_valid;
    logic        held_is_command;
    logic [15:0] held_data;

    sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
        .clk (clk),
        .d   (acknowledge),
        .q   (acknowledge_synchronized)
    );

    sync_2ff #(.WIDTH(1)) u_core_sync (
        .clk (clk),
        .d   (core_active),
        .q   (core_running)
    );

    // Split frames into command and data words
    assign is_command = in_valid & ~second_word;
    assign is_data    = in_valid & second_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_word <= 1'b0;
            taking      <= 1'b0;
        end else begin
            second_word <= is_command;
            taking      <= is_command & take;
        end
    end

    // Take a request for this node, or bounce it while an access is pending
    assign for_node = ~in_data[14] & (in_data[12:8] == 5'd0);
    assign take     = for_node & (state == IDLE);
    assign bounce   = for_node & (state != IDLE);

    always_comb begin
        command_word = in_data;
        if (bounce) begin
            command_word[14] = 1'b1;
            command_word[13] = 1'b1;
        end else if (!in_data[14]) begin
            command_word[12:8] = in_data[12:8] - 5'd1;
        end
    end

    assign forward_valid = (is_command & ~take) | (is_data & ~taking);
    assign forward_word  = is_command ? command_word : in_data;

    // Access the core register file over the handshake
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state   <= IDLE;
            request <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (is_data && taking) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (!core_running) begin
                        state <= SEND_COMMAND;
                    end else if (!acknowledge_synchronized) begin
                        state   <= ACCESS;
                        request <= 1'b1;
                    end
                end
                ACCESS: begin
                    if (!core_running || acknowledge_synchronized) begin
                        state   <= SEND_COMMAND;
                        request <= 1'b0;
                    end
                end
                SEND_COMMAND: begin
                    if (held_valid == 1'b0 && !forward_valid && !(out_valid && out_is_command)) begin
                        state <= SEND_DATA;
                    end
                end
                SEND_DATA: begin
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (is_command && take) begin
            request_write   <= in_data[15];
            request_address <= in_data[7:0];
        end
        if (is_data && taking) begin
            request_data <= in_data;
        end
    end

    // A core in reset fails the access at once
    always_ff @(posedge clk) begin
        if (state == WAIT || state == ACCESS) begin
            if (!core_running) begin
                response_error <= 1'b1;
                response_value <= 16'd0;
            end else if (state == ACCESS && acknowledge_synchronized) begin
                response_error <= read_error;
                response_value <= read_data;
            end
        end
    end

    assign response_command = {request_write, 1'b1, response_error, 5'd0, request_address};
    assign response_data    = request_write ? request_data : response_value;

    // Drive the ring. A word that arrives just after a response started cannot keep
    // its one-cycle latency, because the response's second word holds the slot.
    // Forwarded words then run one cycle late until the input pauses.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            held_valid <= 1'b0;
        end else if (held_valid) begin
            held_valid <= forward_valid;
            out_valid  <= ~held_is_command | forward_valid;
        end else if (state == SEND_DATA) begin
            held_valid <= forward_valid;
            out_valid  <= 1'b1;
        end else begin
            out_valid <= forward_valid | (state == SEND_COMMAND && !(out_valid && out_is_command));
        end
    end

    always_ff @(posedge clk) begin
        if (held_valid) begin
            out_data       <= held_data;
            out_is_command <= held_is_command;
        end else if (state == SEND_DATA) begin
            out_data       <= response_data;
            out_is_command <= 1'b0;
        end else if (forward_valid) begin
            out_data       <= forward_word;
            out_is_command <= is_command;
        end else begin
            out_data       <= response_command;
            out_is_command <= 1'b1;
        end
        held_data       <= forward_word;
        held_is_command <= is_command;
    end

endmodule
