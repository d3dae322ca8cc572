// Register port handshake in reg_clk, with the request crossing into the core clock.
module top_reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    // REGISTER PORT
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // CORE SIDE
    output reg         request,
    output reg         request_write,
    output reg  [9:0]  request_address,
    output reg  [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire [31:0] read_data
);

    wire reg_sync_reset_n;
    wire core_reset_n;              // core reset as seen in reg_clk
    wire acknowledge_sync;
    reg  acknowledge_seen;
    reg  port_reset_n;

    // RESETS
    reset_sync u_reg_reset_sync (
        .clk         (reg_clk),
        .reset_in_n  (reg_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (reg_sync_reset_n)
    );

    reset_sync u_core_reset_sync (
        .clk         (reg_clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    always @(posedge reg_clk) begin
        port_reset_n <= reg_sync_reset_n;
    end

    // ACKNOWLEDGE CROSSING
    // The core reset clears the synchronizer, so that an acknowledge given before the
    // reset is never taken for one given after it.
    sync_2ff u_acknowledge_sync (
        .clk      (reg_clk),
        .reset_n  (core_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // A third stage, so that request, reg_ack and the read data take one decision
    // even when the clear above meets a clock edge.
    always @(posedge reg_clk) begin
        acknowledge_seen <= acknowledge_sync;
    end

    // HANDSHAKE
    // reg_ack doubles as the flag of an acknowledged access and holds until reg_req
    // falls, whatever the core reset does. The core reset masks its rise directly, so
    // reg_ack can go metastable when the assertion meets an edge. Either outcome is
    // consistent, because a masked acknowledge leaves request low and start raises it
    // again for the core to serve after its reset. This needs the core to stay in reset
    // until request has fallen, which a core reset of one reg_clk period ensures.
    wire accepted = request & acknowledge_seen;
    wire start = reg_req & !reg_ack & !request & !acknowledge_seen;

    always @(posedge reg_clk) begin
        if (!port_reset_n) begin
            reg_ack <= 1'b0;
            request <= 1'b0;
        end else begin
            reg_ack <= reg_req & (reg_ack | (accepted & core_reset_n));
            request <= request ? !acknowledge_seen : start;
        end
    end

    // REQUEST FIELDS
    wire request_clk;

    clock_gate u_request_gate (
        .clk         (reg_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        request_write <= reg_we;
        request_address <= reg_addr[11:2];
        request_wdata <= reg_wdata;
    end

    // READ DATA
    wire rdata_clk;

    clock_gate u_rdata_gate (
        .clk         (reg_clk),
        .enable      (accepted),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        reg_rdata <= read_data;
    end

endmodule
