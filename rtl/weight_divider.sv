// Weight and offset divider

module weight_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [28:0] current_sum,
    input  logic [28:0] reference_sum,
    input  logic [20:0] picture_size,
    output logic        done,
    output logic [6:0]  weight,
    output logic [7:0]  offset,
    output logic        zero
);

    // One flag per step kind, exactly one of them set
    logic        idle;
    logic        divide;
    logic        product;
    logic        multiply;
    logic        absolute;
    logic        offset_load;
    logic        weight_pass;

    logic [2:0]  step;
    logic [38:0] remainder;
    logic [37:0] divisor;
    logic [7:0]  quotient;
    logic [6:0]  weight_value;
    logic [7:0]  offset_value;
    logic        negative;
    logic [38:0] operand_a;
    logic [38:0] operand_b;
    logic        subtract;
    logic [38:0] result;
    logic [7:0]  magnitude;
    logic        last_step;

    // Select the adder operands for each step
    always_comb begin
        operand_a = remainder;
        operand_b = {1'b0, divisor};
        subtract  = 1'b1;
        if (idle) begin
            operand_a = {3'b0, current_sum, 7'b0};
            operand_b = 39'(reference_sum);
            subtract  = 1'b0;
        end else if (absolute) begin
            operand_a = '0;
            operand_b = remainder;
        end else if (offset_load) begin
            operand_a = {remainder[37:0], 1'b0};
            operand_b = {12'b0, picture_size, 6'b0};
            subtract  = 1'b0;
        end else if (divide) begin
            // Add the divisor back in the next step instead of restoring, so the sign
            // of the sum never selects the remainder
            subtract = ~remainder[38];
        end
    end

    assign result    = operand_a + (subtract ? ~operand_b : operand_b) + 39'(subtract);
    assign last_step = divide ? (step == 3'd7) : (step == 3'd6);

    // Step through one reference
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle        <= 1'b1;
            divide      <= 1'b0;
            product     <= 1'b0;
            multiply    <= 1'b0;
            absolute    <= 1'b0;
            offset_load <= 1'b0;
            done        <= 1'b0;
        end else begin
            idle        <= (idle & ~start) | (divide & last_step & ~weight_pass);
            divide      <= (idle & start) | offset_load | (divide & ~last_step);
            product     <= divide & last_step & weight_pass;
            multiply    <= product | (multiply & ~last_step);
            absolute    <= multiply & last_step;
            offset_load <= absolute;
            done        <= divide & last_step & ~weight_pass;
        end
    end

    // Datapath
    always_ff @(posedge clk) begin
        if (idle && start) begin
            remainder   <= result;
            divisor     <= {1'b0, reference_sum, 8'b0};
            step        <= 3'd0;
            weight_pass <= 1'b1;
            zero        <= reference_sum == 29'd0;
        end
        if (divide) begin
            remainder <= result;
            quotient  <= {quotient[6:0], ~result[38]};
            divisor   <= divisor >> 1;
            step      <= step + 3'd1;
        end
        if (product) begin
            weight_value <= quotient[7] ? 7'd127 : quotient[6:0];
            quotient     <= {1'b0, quotient[7] ? 7'd127 : quotient[6:0]};
            remainder    <= {4'b0, current_sum, 6'b0};
            divisor      <= 38'(reference_sum);
            step         <= 3'd0;
        end
        if (multiply) begin
            if (quotient[0]) begin
                remainder <= result;
            end
            quotient <= quotient >> 1;
            divisor  <= divisor << 1;
            step     <= step + 3'd1;
        end
        if (absolute) begin
            negative <= remainder[38];
            if (remainder[38]) begin
                remainder <= result;
            end
        end
        if (offset_load) begin
            remainder   <= result;
            divisor     <= {3'b0, picture_size, 14'b0};
            step        <= 3'd0;
            weight_pass <= 1'b0;
        end
    end

    // Round the offset and limit it to -128 to +127
    always_comb begin
        magnitude = {1'b0, quotient[6:0]};
        if (quotient[7]) begin
            magnitude = negative ? 8'd128 : 8'd127;
        end
    end

    assign offset_value = negative ? 8'(-magnitude) : magnitude;

    // Fall back to the default weight when the reference sum is 0
    assign weight = zero ? 7'd64 : weight_value;
    assign offset = zero ? 8'd0 : offset_value;

endmodule
