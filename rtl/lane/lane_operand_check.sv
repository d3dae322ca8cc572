// Checks that no operand word is taken for a tile half or the K'' region that the running step still reads.
module lane_operand_check (
    input  wire       clk,
    input  wire       reset,
    input  wire       op_valid,
    input  wire       op_ready,
    input  wire [2:0] op_kind,
    input  wire [7:0] op_addr,
    input  wire       step_start,
    input  wire       step_half,
    input  wire       step_kfree,
    input  wire       step_done
);

    localparam KIND_QUERY        = 3'd0;
    localparam KIND_KEY          = 3'd1;
    localparam KIND_DIAGONAL_KEY = 3'd2;
    localparam KIND_VALUE        = 3'd3;
    localparam KIND_DECAY        = 3'd4;

    logic running;
    logic running_half;
    logic diagonal_running;              // K'' region read until step_kfree
    logic starting;
    logic half_read;
    logic half;
    logic diagonal_read;
    logic taken;

    // Random start states are judged only once the reset has acted
    logic armed = 1'b0;

    // A word taken in the cycle of step_start counts against the new step
    always @(posedge clk) begin
        if (reset) begin
            armed <= 1'b1;
            running          <= 1'b0;
            diagonal_running <= 1'b0;
        end else if (armed) begin
            starting      = step_start && !running;
            half_read     = running || starting;
            half          = running ? running_half : step_half;
            diagonal_read = diagonal_running || starting;
            taken         = op_valid && op_ready;

            assert (!(taken && op_kind == KIND_QUERY && half_read && op_addr[7] == half))
                else $error("Q~ word at %h taken for tile half %0d while its step runs", op_addr, half);
            assert (!(taken && op_kind == KIND_KEY && half_read && op_addr[6] == half))
                else $error("K~ word at %h taken for tile half %0d while its step runs", op_addr, half);
            assert (!(taken && op_kind == KIND_DIAGONAL_KEY && diagonal_read))
                else $error("K'' word at %h taken before step_kfree of the running step", op_addr);
            assert (!(taken && op_kind == KIND_VALUE && half_read && op_addr[6] == half))
                else $error("V word at %h taken for tile half %0d while its step runs", op_addr, half);
            assert (!(taken && op_kind == KIND_DECAY && half_read && op_addr[4] == half))
                else $error("d word at %h taken for tile half %0d while its step runs", op_addr, half);
            assert (!(step_kfree && !diagonal_running) && !(step_done && (!running || diagonal_running)))
                else $error("step_kfree %b and step_done %b out of order", step_kfree, step_done);

            if (starting) begin
                running          <= 1'b1;
                running_half     <= step_half;
                diagonal_running <= 1'b1;
            end
            if (step_kfree) begin
                diagonal_running <= 1'b0;
            end
            if (step_done) begin
                running <= 1'b0;
            end
        end
    end

endmodule
