// Four-state run of the top's RTL from an unknown start, checking that reset leaves no control output unknown.
`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_HALF_NS = 0.5555;
    localparam real REG_HALF_NS = 4.0;
    localparam real REG_PHASE_NS = 0.3;
    localparam real RESET_NS = 48.0;        // minimum length of either reset
    localparam integer SETTLE_EDGES = 4;    // port flops are reset within three edges of the fall
    localparam integer RUN_CYCLES = 1000;
    localparam integer BEATS = 48;
    localparam integer ACK_TIMEOUT = 64;    // reg_clk cycles
    localparam [31:0] ID_VALUE = 32'h474C4131;

    reg          clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          rst_n = 1'b1;
    reg          reg_rst_n = 1'b1;
    reg          in_valid = 1'b0;
    reg  [255:0] in_data = 256'd0;
    reg  [7:0]   in_scale = 8'd127;
    reg  [4:0]   in_tag = 5'd0;
    reg          in_last = 1'b0;
    wire         in_ready;
    wire         out_valid;
    wire [255:0] out_data;
    wire         out_last;
    reg          out_ready = 1'b1;
    reg          reg_req = 1'b0;
    reg          reg_we = 1'b0;
    reg  [11:0]  reg_addr = 12'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;

    gla_top dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_scale  (in_scale),
        .in_tag    (in_tag),
        .in_last   (in_last),
        .in_ready  (in_ready),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_last  (out_last),
        .out_ready (out_ready),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (5'd0),
        .scan_out  ()
    );

    // CLOCKS
    always #(CLK_HALF_NS) clk = !clk;

    initial begin
        #(REG_PHASE_NS);
        forever #(REG_HALF_NS) reg_clk = !reg_clk;
    end

    // RESETS
    // +skip_reset leaves both resets high, which must make the run fail.
    reg skip_reset;

    initial begin
        skip_reset = $test$plusargs("skip_reset");
        #1;
        if (!skip_reset) begin
            rst_n = 1'b0;
            reg_rst_n = 1'b0;
            #(RESET_NS);
            rst_n = 1'b1;
            reg_rst_n = 1'b1;
        end
    end

    // UNKNOWN OUTPUTS
    // Counting starts at the reset's fall, or at time zero when it is skipped.
    integer clk_edges = 0;
    integer reg_edges = 0;
    integer samples = 0;
    integer failures = 0;
    integer index;

    always @(posedge clk) begin
        if (!rst_n || skip_reset || clk_edges > 0) begin
            clk_edges <= clk_edges + 1;
        end
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n || skip_reset || reg_edges > 0) begin
            reg_edges <= reg_edges + 1;
        end
    end

    // Counts by output: in_ready, out_valid, out_last, out_data, reg_ack, reg_rdata
    integer unknown [0:5];
    reg [8*10-1:0] output_name [0:5];

    initial begin
        output_name[0] = "in_ready";
        output_name[1] = "out_valid";
        output_name[2] = "out_last";
        output_name[3] = "out_data";
        output_name[4] = "reg_ack";
        output_name[5] = "reg_rdata";
        for (index = 0; index < 6; index = index + 1) begin
            unknown[index] = 0;
        end
    end

    task report_unknown(input integer which);
        begin
            if (unknown[which] == 0) begin
                $display("%0.3f ns: %0s is first unknown", $realtime, output_name[which]);
            end
            unknown[which] = unknown[which] + 1;
            failures = failures + 1;
        end
    endtask

    always @(negedge clk) begin
        if (clk_edges >= SETTLE_EDGES) begin
            samples = samples + 1;
            if (^in_ready === 1'bx) begin
                report_unknown(0);
            end
            if (^out_valid === 1'bx) begin
                report_unknown(1);
            end
            if (^out_last === 1'bx) begin
                report_unknown(2);
            end
            if (out_valid === 1'b1 && ^out_data === 1'bx) begin
                report_unknown(3);
            end
        end
    end

    always @(negedge reg_clk) begin
        if (reg_edges >= SETTLE_EDGES) begin
            samples = samples + 1;
            if (^reg_ack === 1'bx) begin
                report_unknown(4);
            end
            if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) begin
                report_unknown(5);
            end
        end
    end

    // INPUT TRAFFIC
    // The first beats of a chunk in stream order: the start beat, then G and Q of head 0.
    integer beat = 0;
    integer accepted = 0;

    always @(posedge clk) begin
        if (in_valid && in_ready === 1'b1) begin
            accepted <= accepted + 1;
        end
    end

    initial begin
        wait (rst_n === 1'b1 && clk_edges > 0);
        repeat (20) @(posedge clk);
        while (beat < BEATS) begin
            #0.1;
            in_valid = 1'b1;
            in_data = {8{$random}};
            in_tag = {(beat == 0), (beat < 32) ? 2'd0 : 2'd1, 2'd0};
            in_last = 1'b0;
            @(posedge clk);
            while (in_ready !== 1'b1) begin
                @(posedge clk);
            end
            beat = beat + 1;
        end
        #0.1;
        in_valid = 1'b0;
    end

    // REGISTER ACCESSES
    integer errors = 0;
    reg [31:0] read_value;

    task reg_access(input write, input [11:0] address, input [31:0] data, output [31:0] result);
        integer waited;
        begin
            @(posedge reg_clk);
            #0.1;
            reg_we = write;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;
            waited = 0;
            while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
                @(posedge reg_clk);
                waited = waited + 1;
            end
            if (reg_ack !== 1'b1) begin
                $display("%0.3f ns: no acknowledge for address %h", $realtime, address);
                errors = errors + 1;
            end
            #0.1;
            result = reg_rdata;
            reg_req = 1'b0;
            waited = 0;
            while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
                @(posedge reg_clk);
                waited = waited + 1;
            end
        end
    endtask

    initial begin
        wait (reg_rst_n === 1'b1 && rst_n === 1'b1 && reg_edges > 0);
        repeat (2) @(posedge reg_clk);
        reg_access(1'b0, 12'h000, 32'd0, read_value);
        if (read_value !== ID_VALUE) begin
            $display("ID read %h", read_value);
            errors = errors + 1;
        end
        reg_access(1'b1, 12'h010, 32'hA5C3_0F96, read_value);
        reg_access(1'b0, 12'h010, 32'd0, read_value);
        if (read_value !== 32'hA5C3_0F96) begin
            $display("SCRATCH read %h", read_value);
            errors = errors + 1;
        end
        reg_access(1'b0, 12'h004, 32'd0, read_value);
        reg_access(1'b0, 12'h00C, 32'd0, read_value);
    end

    // RESULT
    initial begin
        #(RESET_NS + 1.0);
        repeat (RUN_CYCLES) @(posedge clk);
        if (accepted != BEATS) begin
            $display("%0d of %0d input beats accepted", accepted, BEATS);
            errors = errors + 1;
        end
        for (index = 0; index < 6; index = index + 1) begin
            if (unknown[index] > 0) begin
                $display("%0s unknown in %0d samples", output_name[index], unknown[index]);
            end
        end
        $display("%0d samples, %0d unknown outputs, %0d other errors", samples, failures, errors);
        if (failures == 0 && errors == 0 && samples > RUN_CYCLES) begin
            $display("XCHECK PASS");
            $finish;
        end
        $display("XCHECK FAIL");
        $fatal(1);
    end

endmodule
