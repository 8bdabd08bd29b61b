// Signed Exp-Golomb code length

module exp_golomb_length #(
    parameter int WIDTH = 13
) (
    input  logic signed [WIDTH-1:0] value,
    output logic        [WIDTH-1:0] magnitude,
    output logic        [5:0]       length
);

    logic [5:0] top_bit;

    assign magnitude = value[WIDTH-1] ? WIDTH'(-value) : value;

    // Find the highest set bit of the magnitude
    always_comb begin
        top_bit = '0;
        for (int i = 1; i < WIDTH; i++) begin
            if (magnitude[i]) begin
                top_bit = 6'(i);
            end
        end
    end

    // A value of 0 takes one bit, else two per magnitude bit plus one
    assign length = (magnitude == '0) ? 6'd1 : 6'(2 * top_bit + 3);

endmodule
