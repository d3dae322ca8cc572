// Register file in the core clock, served through the register port crossing.
module top_reg_file (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    // REQUEST CROSSING
    input  wire        request,
    input  wire        request_write,
    input  wire [9:0]  request_address,
    input  wire [31:0] request_wdata,
    output reg         acknowledge,
    output reg  [31:0] read_data,

    // STATUS EVENTS
    input  wire        chunk_started,
    input  wire        chunk_done,
    input  wire        order_error,
    input  wire        syncing
);

    // WORD ADDRESSES
    localparam [9:0]  ID_ADDRESS = 10'd0;
    localparam [9:0]  STATUS_ADDRESS = 10'd1;
    localparam [9:0]  CHUNK_COUNT_ADDRESS = 10'd2;
    localparam [9:0]  WRITE_COUNT_ADDRESS = 10'd3;
    localparam [9:0]  SCRATCH_ADDRESS = 10'd4;
    localparam [31:0] ID_VALUE = 32'h474C4131;

    reg        order_flag;
    reg [2:0]  chunks_in_flight;
    reg [31:0] chunk_count;
    reg [31:0] write_count;
    reg [31:0] scratch;

    wire       request_sync;
    wire       chunk_clk;
    wire       write_clk;
    wire       scratch_clk;
    wire       read_clk;

    // REQUEST CROSSING
    // The fields are held by the register port from before request rises until
    // acknowledge is seen, so they are used here without a second capture.
    sync_2ff u_request_sync (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    wire perform = request_sync & !acknowledge;
    wire write = perform & request_write;
    wire status_clear = write & (request_address == STATUS_ADDRESS) & request_wdata[1];

    // STATUS
    // The events arrive in the cycle after their transfers, so a read takes them in ahead of the registers. A
    // clearing write in the cycle of an order error clears it, since its beat was taken at the edge before.
    wire [2:0] chunks_now = chunks_in_flight + {2'd0, chunk_started} - {2'd0, chunk_done};
    wire order_now = order_flag | order_error;
    wire busy = (chunks_now != 3'd0);
    wire [31:0] status = {28'd0, syncing, 1'b0, order_now, busy};

    always @(posedge clk) begin
        if (!reset_n) begin
            acknowledge <= 1'b0;
            order_flag <= 1'b0;
            chunks_in_flight <= 3'd0;
        end else begin
            acknowledge <= request_sync;
            order_flag <= order_now & !status_clear;
            chunks_in_flight <= chunks_now;
        end
    end

    // COUNTERS
    // Each gate also opens during reset, so that the synchronous reset reaches its flops.
    clock_gate u_chunk_gate (
        .clk         (clk),
        .enable      (chunk_done | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (chunk_clk)
    );

    wire [31:0] chunk_count_next = chunk_count + 32'd1;

    always @(posedge chunk_clk) begin
        if (!reset_n) begin
            chunk_count <= 32'd0;
        end else begin
            chunk_count <= chunk_count_next;
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        if (!reset_n) begin
            write_count <= 32'd0;
        end else begin
            write_count <= write_count + 32'd1;
        end
    end

    // SCRATCH
    clock_gate u_scratch_gate (
        .clk         (clk),
        .enable      ((write & (request_address == SCRATCH_ADDRESS)) | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (scratch_clk)
    );

    always @(posedge scratch_clk) begin
        if (!reset_n) begin
            scratch <= 32'd0;
        end else begin
            scratch <= request_wdata;
        end
    end

    // READ DATA
    reg [31:0] selected;

    always @(*) begin
        case (request_address)
            ID_ADDRESS: selected = ID_VALUE;
            STATUS_ADDRESS: selected = status;
            CHUNK_COUNT_ADDRESS: selected = chunk_done ? chunk_count_next : chunk_count;
            WRITE_COUNT_ADDRESS: selected = write_count;
            SCRATCH_ADDRESS: selected = scratch;
            default: selected = 32'd0;
        endcase
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (perform),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= selected;
    end

endmodule
