// Carry-save reduction of several equal-width terms to a sum and a carry vector.
module lane_compress #(
    parameter COUNT = 3,
    parameter WIDTH = 16
) (
    input  wire [COUNT*WIDTH-1:0] terms,
    output wire [WIDTH-1:0]       sum,
    output wire [WIDTH-1:0]       carry
);

    localparam GROUPS = COUNT / 3;
    localparam REST   = COUNT % 3;
    localparam NEXT   = 2 * GROUPS + REST;

    genvar group;

    generate
        if (COUNT == 1) begin : g_single
            assign sum   = terms;
            assign carry = {WIDTH{1'b0}};
        end else if (COUNT == 2) begin : g_pair
            assign sum   = terms[WIDTH-1:0];
            assign carry = terms[2*WIDTH-1:WIDTH];
        end else begin : g_level
            wire [NEXT*WIDTH-1:0] reduced;

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] first  = terms[(3*group)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] second = terms[(3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] third  = terms[(3*group+2)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (first & second) | (first & third) | (second & third);

                assign reduced[(2*group)*WIDTH +: WIDTH]   = first ^ second ^ third;
                assign reduced[(2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            if (REST > 0) begin : g_rest
                assign reduced[NEXT*WIDTH-1:2*GROUPS*WIDTH] = terms[COUNT*WIDTH-1:3*GROUPS*WIDTH];
            end

            lane_compress #(
                .COUNT (NEXT),
                .WIDTH (WIDTH)
            ) u_next (
                .terms (reduced),
                .sum   (sum),
                .carry (carry)
            );
        end
    endgenerate

endmodule
