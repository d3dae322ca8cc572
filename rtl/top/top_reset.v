// Core reset synchronizer with its registered fan-out stages.
module top_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output reg  port_reset_n,
    output reg  logic_reset_n
);

    wire sync_reset_n;

    reset_sync u_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (sync_reset_n)
    );

    // PORT AND LOGIC STAGES
    // The port stage samples the asynchronously asserted synchronizer output, so that
    // only this flop, and never a handshake output, can go metastable at the assertion.
    always @(posedge clk) begin
        port_reset_n <= sync_reset_n;
        logic_reset_n <= port_reset_n;
    end

endmodule
