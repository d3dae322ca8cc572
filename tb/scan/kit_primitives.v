// Two-state stand-ins for the kit's cell primitives, which Verilator cannot read as tables.
module altos_dff (
    output reg q,
    input  wire v,
    input  wire clk,
    input  wire d,
    input  wire xcr
);

    always @(posedge clk) begin
        q <= d;
    end

endmodule

module altos_dff_err (
    output wire q,
    input  wire clk,
    input  wire d
);

    assign q = 1'b0;

endmodule

module altos_dff_sr_0 (
    output reg q,
    input  wire v,
    input  wire clk,
    input  wire d,
    input  wire s,
    input  wire r,
    input  wire xcr
);

    always @(posedge clk or posedge s or posedge r) begin
        if (r) begin
            q <= 1'b0;
        end else if (s) begin
            q <= 1'b1;
        end else begin
            q <= d;
        end
    end

endmodule

module altos_dff_sr_err (
    output wire q,
    input  wire clk,
    input  wire d,
    input  wire s,
    input  wire r
);

    assign q = 1'b0;

endmodule

// The clock gate's latch is open while its clk input is high, which is the low phase of CLK.
module altos_latch (
    output reg q,
    input  wire v,
    input  wire clk,
    input  wire d
);

    always @(clk or d) begin
        if (clk) begin
            q <= d;
        end
    end

endmodule
