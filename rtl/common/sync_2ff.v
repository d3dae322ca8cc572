// Two-stage synchronizer for one level signal, cleared by its domain's reset.
module sync_2ff (
    input  wire clk,
    input  wire reset_n,
    input  wire data_in,
    output wire data_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= data_in;
            stage2 <= stage1;
        end
    end

    assign data_out = stage2;

endmodule
