// Shifts a stream through every scan chain of one level's netlist and checks each scan output.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam MAX_CHAINS = 5;
    localparam MAX_CYCLES = 65536;
    localparam PATTERN_BITS = 64;           // 0011 repeated, then random bits

    reg                  clk;
    reg                  scan_en;
    reg                  test_mode;
    reg  [MAX_CHAINS-1:0] scan_in;
    wire [MAX_CHAINS-1:0] scan_out;

    integer chains;
    integer margin;
    integer seed;
    integer length [0:MAX_CHAINS-1];
    integer invert [0:MAX_CHAINS-1];
    reg     sent [0:MAX_CHAINS-1][0:MAX_CYCLES-1];

    integer cycles;
    integer cycle;
    integer chain;
    integer checked [0:MAX_CHAINS-1];
    integer errors [0:MAX_CHAINS-1];
    integer total_errors;
    reg     expected;
    reg     bit_value;

    // DESIGN UNDER TEST
`ifdef SCAN_TOP
    gla_top dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .reg_clk   (clk),
        .reg_rst_n (1'b1),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[4:0]),
        .scan_out  (scan_out[4:0])
    );
`else
    `SCAN_DUT dut (
        .clk       (clk),
        .rst_n     (1'b1),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_out[3:0])
    );
    assign scan_out[4] = 1'b0;
`endif

    // SETTINGS
    initial begin
        if (!$value$plusargs("chains=%d", chains)) begin
            chains = 0;
        end
        if (!$value$plusargs("margin=%d", margin)) begin
            margin = 256;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        for (chain = 0; chain < MAX_CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            invert[chain] = 0;
            checked[chain] = 0;
            errors[chain] = 0;
            if (chain < chains) begin
                if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                    $display("SCAN FAIL: no +length%0d", chain);
                    $finish;
                end
                if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
                    $display("SCAN FAIL: no +invert%0d", chain);
                    $finish;
                end
            end
        end
    end

    // SHIFT
    // Each scan output is sampled just after the falling edge, and the next bits are driven
    // there too, so a bit sent in cycle k leaves in cycle k + length.
    initial begin
        clk = 1'b0;
        scan_en = 1'b1;
        test_mode = 1'b1;
        scan_in = {MAX_CHAINS{1'b0}};
        #1;
        if (chains < 1 || chains > MAX_CHAINS) begin
            $display("SCAN FAIL: +chains=%0d is out of range", chains);
            $finish;
        end
        cycles = 0;
        for (chain = 0; chain < chains; chain = chain + 1) begin
            if (length[chain] + margin > cycles) begin
                cycles = length[chain] + margin;
            end
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $finish;
        end

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < chains; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = sent[chain][cycle - length[chain]] ^ invert[chain][0];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 5) begin
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                        end
                        errors[chain] = errors[chain] + 1;
                    end
                end
                if (cycle < PATTERN_BITS) begin
                    bit_value = cycle[1];
                end else begin
                    bit_value = $random(seed);
                end
                sent[chain][cycle] = bit_value;
                scan_in[chain] = bit_value;
            end
            #5 clk = 1'b1;
            #5 clk = 1'b0;
        end

        // RESULT
        total_errors = 0;
        for (chain = 0; chain < chains; chain = chain + 1) begin
            $display("chain %0d: length %0d, inverted %0d, %0d bits checked, %0d errors",
                     chain, length[chain], invert[chain], checked[chain], errors[chain]);
            total_errors = total_errors + errors[chain];
            if (checked[chain] < margin) begin
                total_errors = total_errors + 1;
            end
        end
        if (total_errors == 0) begin
            $display("SCAN PASS: %0d chains, %0d shift cycles", chains, cycles);
        end else begin
            $display("SCAN FAIL: %0d mismatches", total_errors);
        end
        $finish;
    end

endmodule
