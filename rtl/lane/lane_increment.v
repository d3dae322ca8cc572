// Adds a carry into a vector through a prefix tree of ANDs, so the depth grows with the log of the width.
module lane_increment #(
    parameter WIDTH  = 31,
    parameter LEVELS = 5              // 2^LEVELS must exceed WIDTH
) (
    input  wire [WIDTH-1:0] value,
    input  wire             carry,
    output wire [WIDTH-1:0] sum
);

    genvar level;
    genvar bit_index;

    // PREFIX OF ONES
    // Entry i of level l is set when bits i down to i - 2^l + 1 of the carry-extended vector are all set
    wire [WIDTH:0] ones [0:LEVELS];

    assign ones[0] = {value, carry};

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (bit_index = 0; bit_index <= WIDTH; bit_index = bit_index + 1) begin : g_bit
                if (bit_index >= (1 << level)) begin : g_join
                    assign ones[level+1][bit_index] = ones[level][bit_index] && ones[level][bit_index - (1 << level)];
                end else begin : g_pass
                    assign ones[level+1][bit_index] = ones[level][bit_index];
                end
            end
        end
    endgenerate

    assign sum = value ^ ones[LEVELS][WIDTH-1:0];

endmodule
