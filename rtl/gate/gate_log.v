// Log gates of a head, two dimensions a cycle, summed over the sub-chunk and stored as b16.
module gate_log (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         valid,
    input  wire [15:0]  logits,          // dimensions 2p and 2p+1 of one token
    input  wire [7:0]   scale,
    input  wire [3:0]   token,
    input  wire [1:0]   slice,
    input  wire [2:0]   pair_index,
    input  wire [1:0]   head,
    output wire         busy,
    input  wire         ring_take,
    output wire [53:0]  ring_pair,
    output reg          write_valid,
    output reg          write_select,    // log-gate SRAM 0 holds elements 0 to 7 of a slice
    output reg  [7:0]   write_address,
    output wire [127:0] write_data
);

    // INPUT REGISTERS
    // The logits arrive through the feed word's pair select, so they are registered before the
    // magnitude lookup.
    reg        valid_r;
    reg [15:0] logits_r;
    reg [7:0]  scale_r;
    reg        first_r;
    reg [8:0]  place_r;
    reg [1:0]  quarter_r;

    always @(posedge clk) begin
        if (reset) begin
            valid_r <= 1'b0;
        end else begin
            valid_r <= valid;
        end
    end

    always @(posedge clk) begin
        logits_r  <= logits;
        scale_r   <= scale;
        first_r   <= (token == 4'd0);
        place_r   <= {head, token, slice, pair_index[2]};
        quarter_r <= pair_index[1:0];
    end

    // LOG-GATE MAGNITUDES
    wire [22:0] mu_low;
    wire [22:0] mu_high;

    gate_mu u_mu_low (
        .clk    (clk),
        .logit  (logits_r[7:0]),
        .scale  (scale_r),
        .mu     (mu_low)
    );

    gate_mu u_mu_high (
        .clk    (clk),
        .logit  (logits_r[15:8]),
        .scale  (scale_r),
        .mu     (mu_high)
    );

    reg        valid_a;
    reg        valid_m;
    reg        valid_b;
    reg        first_a;
    reg        first_m;
    reg [8:0]  place_a;              // {head, token, slice, pair_index[2]}
    reg [8:0]  place_m;
    reg [8:0]  place_b;
    reg [1:0]  quarter_a;            // pair_index[1:0]
    reg [1:0]  quarter_m;
    reg [1:0]  quarter_b;

    always @(posedge clk) begin
        if (reset) begin
            valid_a <= 1'b0;
            valid_m <= 1'b0;
            valid_b <= 1'b0;
        end else begin
            valid_a <= valid_r;
            valid_m <= valid_a;
            valid_b <= valid_m;
        end
    end

    always @(posedge clk) begin
        first_a   <= first_r;
        place_a   <= place_r;
        quarter_a <= quarter_r;
        first_m   <= first_a;
        place_m   <= place_a;
        quarter_m <= quarter_a;
        place_b   <= place_m;
        quarter_b <= quarter_m;
    end

    // PREFIX-SUM RING
    // One entry per pair of dimensions, rotated once per pair, so the head always holds the pair
    // being summed. The first token loads instead of adding.
    wire        ring_enable = valid_m | ring_take;
    wire        ring_clk;
    // The ring is one vector, entry 0 in the low bits, so that synthesis keeps a register name per bit.
    // As an array it became eight words of four entries, whose names then matched other RTL entries.
    reg  [32*54-1:0] ring;

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (ring_enable),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    wire [26:0] sum_low = first_m ? {4'd0, mu_low} : ring[26:0] + {4'd0, mu_low};
    wire [26:0] sum_high = first_m ? {4'd0, mu_high} : ring[53:27] + {4'd0, mu_high};

    always @(posedge ring_clk) begin
        ring <= {sum_high, sum_low, ring[32*54-1:54]};
    end

    assign ring_pair = ring[53:0];

    reg [26:0] sum_low_b;
    reg [26:0] sum_high_b;

    always @(posedge clk) begin
        sum_low_b  <= sum_low;
        sum_high_b <= sum_high;
    end

    // STORED VALUES
    wire [26:0] rounded_low = sum_low_b + 27'd1024;
    wire [26:0] rounded_high = sum_high_b + 27'd1024;
    wire        staging_clk;
    reg [127:0] staging;

    clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (valid_b),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    always @(posedge staging_clk) begin
        staging <= {rounded_high[26:11], rounded_low[26:11], staging[127:32]};
    end

    always @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= valid_b && (quarter_b == 2'd3);
        end
    end

    always @(posedge clk) begin
        write_select  <= place_b[0];
        write_address <= place_b[8:1];
    end

    assign write_data = staging;
    assign busy = valid_r | valid_a | valid_m | valid_b | write_valid;

endmodule
