// Position of the highest set bit, found by halving the vector at each level.
module lane_priority #(
    parameter LEVELS = 6
) (
    input  wire [(1<<LEVELS)-1:0] value,
    output wire [LEVELS-1:0]      position,
    output wire                   found
);

    localparam HALF = 1 << (LEVELS - 1);

    generate
        if (LEVELS == 1) begin : g_leaf
            assign found    = value[1] || value[0];
            assign position = value[1];
        end else begin : g_split
            wire [LEVELS-2:0] high_position;
            wire [LEVELS-2:0] low_position;
            wire              high_found;
            wire              low_found;

            lane_priority #(
                .LEVELS (LEVELS - 1)
            ) u_high (
                .value    (value[2*HALF-1:HALF]),
                .position (high_position),
                .found    (high_found)
            );

            lane_priority #(
                .LEVELS (LEVELS - 1)
            ) u_low (
                .value    (value[HALF-1:0]),
                .position (low_position),
                .found    (low_found)
            );

            assign found    = high_found || low_found;
            assign position = high_found ? {1'b1, high_position} : {1'b0, low_position};
        end
    endgenerate

endmodule
