// Block-exponent accumulator with a ring of four column states for the output phase.
module lane_accumulator (
    input  wire        clk,
    input  wire        scan_en,

    // this cycle
    input  wire        enable,            // a partial sum arrives
    input  wire        rotate,            // output phase: columns take turns
    input  wire [44:0] partial_sum,
    input  wire [10:0] maximum,

    // the cycle after
    input  wire        next_first,        // starts a new accumulation
    input  wire [10:0] next_maximum,
    input  wire        next_nonzero,

    // the sum of the cycle before, for rounding
    input  wire        result_rotated,    // that cycle rotated the columns
    output wire [47:0] result,
    output wire [10:0] result_exponent,
    output wire        result_valid      // at least one non-zero cycle
);

    // COLUMN STATE
    // The adder always reads acc. In the output phase each sum goes round the ring and acc takes the column due next,
    // so the ring select sits behind the adder instead of in front of it.
    reg  [47:0] acc;
    reg  [10:0] exponent;
    reg         valid;
    reg  [47:0] ring_acc [1:3];
    reg  [10:0] ring_exponent [1:3];
    reg  [3:1]  ring_valid;
    wire        ring_clk;

    // ADD
    // Shift distances and operand selects are prepared a cycle ahead, which leaves two shifts and one add in the loop
    reg         use_held;
    reg         use_incoming;
    reg         take_maximum;
    reg  [5:0]  held_shift;
    reg  [5:0]  incoming_shift;

    wire [47:0] incoming = {{3{partial_sum[44]}}, partial_sum};

    wire signed [47:0] held_shifted     = $signed(use_held ? acc : 48'd0) >>> held_shift;
    wire signed [47:0] incoming_shifted = $signed(use_incoming ? incoming : 48'd0) >>> incoming_shift;

    wire [47:0] sum_acc      = held_shifted + incoming_shifted;
    wire [10:0] sum_exponent = take_maximum ? maximum : exponent;
    wire        sum_valid    = use_held || use_incoming;

    always @(posedge clk) begin
        if (enable) begin
            acc      <= rotate ? ring_acc[3] : sum_acc;
            exponent <= rotate ? ring_exponent[3] : sum_exponent;
            valid    <= rotate ? ring_valid[3] : sum_valid;
        end
    end

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (enable && rotate),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    always @(posedge ring_clk) begin
        ring_acc[1]      <= sum_acc;
        ring_exponent[1] <= sum_exponent;
        ring_valid[1]    <= sum_valid;
        ring_acc[2]      <= ring_acc[1];
        ring_exponent[2] <= ring_exponent[1];
        ring_valid[2]    <= ring_valid[1];
        ring_acc[3]      <= ring_acc[2];
        ring_exponent[3] <= ring_exponent[2];
        ring_valid[3]    <= ring_valid[2];
    end

    assign result          = result_rotated ? ring_acc[1] : acc;
    assign result_exponent = result_rotated ? ring_exponent[1] : exponent;
    assign result_valid    = result_rotated ? ring_valid[1] : valid;

    // NEXT CYCLE
    // A change between rotating and plain accumulation always starts new accumulations, so the held state is what acc takes now
    wire [10:0] next_held_exponent = enable ? (rotate ? ring_exponent[3] : sum_exponent) : exponent;
    wire        next_held_valid    = (enable ? (rotate ? ring_valid[3] : sum_valid) : valid) && !next_first;

    wire [11:0] ahead  = {next_held_exponent[10], next_held_exponent} - {next_maximum[10], next_maximum};
    wire [11:0] behind = {next_maximum[10], next_maximum} - {next_held_exponent[10], next_held_exponent};
    wire        keep   = !ahead[11];
    wire        both   = next_held_valid && next_nonzero;

    wire [5:0]  ahead_shift  = (ahead[11:6] != 6'd0) ? 6'd63 : ahead[5:0];
    wire [5:0]  behind_shift = (behind[11:6] != 6'd0) ? 6'd63 : behind[5:0];

    always @(posedge clk) begin
        use_held       <= next_held_valid;
        use_incoming   <= next_nonzero;
        take_maximum   <= next_nonzero && !(next_held_valid && keep);
        held_shift     <= (both && !keep) ? behind_shift : 6'd0;
        incoming_shift <= (both && keep) ? ahead_shift : 6'd0;
    end

endmodule
