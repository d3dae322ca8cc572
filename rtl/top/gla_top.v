// Top level of the gated linear-attention engine.
module gla_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    // INPUT STREAM
    input  wire         in_valid,
    input  wire [255:0] in_data,
    input  wire [7:0]   in_scale,
    input  wire [4:0]   in_tag,
    input  wire         in_last,
    output wire         in_ready,

    // OUTPUT STREAM
    output wire         out_valid,
    output wire [255:0] out_data,
    output wire         out_last,
    input  wire         out_ready,

    // REGISTER PORT
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    // TEST
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [4:0]   scan_in,
    output wire [4:0]   scan_out
);

    wire         port_reset_n;
    wire         logic_reset_n;

    wire         word_push;
    wire [127:0] word_data;
    wire [7:0]   word_scale;
    wire         word_room;
    wire         feed_valid;
    wire         feed_ready;
    wire [127:0] feed_data;
    wire [7:0]   feed_scale;

    wire         descriptor_push;
    wire         descriptor_first;
    wire         descriptor_last;
    wire         descriptor_full;

    wire         sub_ready;
    wire         kfree;
    wire         half_free;
    wire         step_start;
    wire         step_first;
    wire         step_last;
    wire         step_half;
    wire [3:0]   step_kfree;
    wire [3:0]   step_done;

    wire         op_valid [0:3];
    wire         op_ready [0:3];
    wire [2:0]   op_kind [0:3];
    wire [7:0]   op_addr [0:3];
    wire [127:0] op_data [0:3];
    wire [7:0]   op_scale [0:3];

    wire [3:0]   res_valid;
    wire [3:0]   res_ready;
    wire [255:0] res_data [0:3];
    wire         res_last;

    wire         request;
    wire         request_write;
    wire [9:0]   request_address;
    wire [31:0]  request_wdata;
    wire         acknowledge;
    wire [31:0]  read_data;

    wire         chunk_started;
    wire         chunk_done;
    wire         order_error;
    wire         syncing;

    wire [3:0]   chain [0:5];       // scan chains 0 to 3 through the partitions

    // CORE RESET
    top_reset u_reset (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .port_reset_n  (port_reset_n),
        .logic_reset_n (logic_reset_n)
    );

    // INPUT STAGE
    top_input u_input (
        .clk              (clk),
        .port_reset_n     (port_reset_n),
        .logic_reset_n    (logic_reset_n),
        .scan_en          (scan_en),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_scale         (in_scale),
        .in_tag           (in_tag),
        .in_last          (in_last),
        .in_ready         (in_ready),
        .word_push        (word_push),
        .word_data        (word_data),
        .word_scale       (word_scale),
        .word_room        (word_room),
        .descriptor_push  (descriptor_push),
        .descriptor_first (descriptor_first),
        .descriptor_last  (descriptor_last),
        .descriptor_full  (descriptor_full),
        .chunk_started    (chunk_started),
        .order_error      (order_error),
        .syncing          (syncing)
    );

    // FEED STAGE
    top_feed u_feed (
        .clk           (clk),
        .logic_reset_n (logic_reset_n),
        .scan_en       (scan_en),
        .push          (word_push),
        .push_data     (word_data),
        .push_scale    (word_scale),
        .room          (word_room),
        .feed_valid    (feed_valid),
        .feed_ready    (feed_ready),
        .feed_data     (feed_data),
        .feed_scale    (feed_scale)
    );

    // SEQUENCER
    top_sequencer u_sequencer (
        .clk              (clk),
        .reset_n          (logic_reset_n),
        .descriptor_push  (descriptor_push),
        .descriptor_first (descriptor_first),
        .descriptor_last  (descriptor_last),
        .descriptor_full  (descriptor_full),
        .sub_ready        (sub_ready),
        .kfree            (kfree),
        .half_free        (half_free),
        .step_kfree       (step_kfree),
        .step_done        (step_done),
        .step_start       (step_start),
        .step_first       (step_first),
        .step_last        (step_last),
        .step_half        (step_half)
    );

    // GATE UNIT
    gla_gate u_gate (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (chain[2]),
        .scan_out         (chain[3]),
        .feed_valid       (feed_valid),
        .feed_ready       (feed_ready),
        .feed_data        (feed_data),
        .feed_scale       (feed_scale),
        .lane0_op_valid (op_valid[0]),
        .lane0_op_ready (op_ready[0]),
        .lane0_op_kind  (op_kind[0]),
        .lane0_op_addr  (op_addr[0]),
        .lane0_op_data  (op_data[0]),
        .lane0_op_scale (op_scale[0]),
        .lane1_op_valid (op_valid[1]),
        .lane1_op_ready (op_ready[1]),
        .lane1_op_kind  (op_kind[1]),
        .lane1_op_addr  (op_addr[1]),
        .lane1_op_data  (op_data[1]),
        .lane1_op_scale (op_scale[1]),
        .lane2_op_valid (op_valid[2]),
        .lane2_op_ready (op_ready[2]),
        .lane2_op_kind  (op_kind[2]),
        .lane2_op_addr  (op_addr[2]),
        .lane2_op_data  (op_data[2]),
        .lane2_op_scale (op_scale[2]),
        .lane3_op_valid (op_valid[3]),
        .lane3_op_ready (op_ready[3]),
        .lane3_op_kind  (op_kind[3]),
        .lane3_op_addr  (op_addr[3]),
        .lane3_op_data  (op_data[3]),
        .lane3_op_scale (op_scale[3]),
        .half_free        (half_free),
        .kfree            (kfree),
        .sub_ready        (sub_ready)
    );

    // LANES
    // Every lane ends a chunk on the same beat, so the merge reads res_last of lane 3 only.
    gla_lane u_lane0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (chain[0]),
        .scan_out    (chain[1]),
        .op_valid    (op_valid[0]),
        .op_ready    (op_ready[0]),
        .op_kind     (op_kind[0]),
        .op_addr     (op_addr[0]),
        .op_data     (op_data[0]),
        .op_scale    (op_scale[0]),
        .step_start  (step_start),
        .step_first  (step_first),
        .step_last   (step_last),
        .step_half   (step_half),
        .step_kfree  (step_kfree[0]),
        .step_done   (step_done[0]),
        .res_valid   (res_valid[0]),
        .res_ready   (res_ready[0]),
        .res_data    (res_data[0]),
        .res_last    ()
    );

    gla_lane u_lane1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (chain[4]),
        .scan_out    (chain[5]),
        .op_valid    (op_valid[1]),
        .op_ready    (op_ready[1]),
        .op_kind     (op_kind[1]),
        .op_addr     (op_addr[1]),
        .op_data     (op_data[1]),
        .op_scale    (op_scale[1]),
        .step_start  (step_start),
        .step_first  (step_first),
        .step_last   (step_last),
        .step_half   (step_half),
        .step_kfree  (step_kfree[1]),
        .step_done   (step_done[1]),
        .res_valid   (res_valid[1]),
        .res_ready   (res_ready[1]),
        .res_data    (res_data[1]),
        .res_last    ()
    );

    gla_lane u_lane2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (chain[1]),
        .scan_out    (chain[2]),
        .op_valid    (op_valid[2]),
        .op_ready    (op_ready[2]),
        .op_kind     (op_kind[2]),
        .op_addr     (op_addr[2]),
        .op_data     (op_data[2]),
        .op_scale    (op_scale[2]),
        .step_start  (step_start),
        .step_first  (step_first),
        .step_last   (step_last),
        .step_half   (step_half),
        .step_kfree  (step_kfree[2]),
        .step_done   (step_done[2]),
        .res_valid   (res_valid[2]),
        .res_ready   (res_ready[2]),
        .res_data    (res_data[2]),
        .res_last    ()
    );

    gla_lane u_lane3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (chain[3]),
        .scan_out    (chain[4]),
        .op_valid    (op_valid[3]),
        .op_ready    (op_ready[3]),
        .op_kind     (op_kind[3]),
        .op_addr     (op_addr[3]),
        .op_data     (op_data[3]),
        .op_scale    (op_scale[3]),
        .step_start  (step_start),
        .step_first  (step_first),
        .step_last   (step_last),
        .step_half   (step_half),
        .step_kfree  (step_kfree[3]),
        .step_done   (step_done[3]),
        .res_valid   (res_valid[3]),
        .res_ready   (res_ready[3]),
        .res_data    (res_data[3]),
        .res_last    (res_last)
    );

    // OUTPUT MERGE AND STAGE
    top_output u_output (
        .clk           (clk),
        .port_reset_n  (port_reset_n),
        .logic_reset_n (logic_reset_n),
        .scan_en       (scan_en),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .lane0_data    (res_data[0]),
        .lane1_data    (res_data[1]),
        .lane2_data    (res_data[2]),
        .lane3_data    (res_data[3]),
        .lane3_last    (res_last),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .out_last      (out_last),
        .out_ready     (out_ready),
        .chunk_done    (chunk_done)
    );

    // REGISTER PORT
    top_reg_port u_reg_port (
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_rst_n),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .read_data       (read_data)
    );

    top_reg_file u_reg_file (
        .clk             (clk),
        .reset_n         (logic_reset_n),
        .scan_en         (scan_en),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .read_data       (read_data),
        .chunk_started   (chunk_started),
        .chunk_done      (chunk_done),
        .order_error     (order_error),
        .syncing         (syncing)
    );

    // SCAN CHAINS
    // Chains 0 to 3 run through lane 0, lane 2, the gate, lane 3 and lane 1: down the
    // west lanes, through the gate's north face and up the east lanes, so that no link
    // between partitions crosses the gate, where the top has no east-west routing layer.
    // The top's own flops are stitched onto them and onto the reg_clk chain 4 after placement.
    assign chain[0] = scan_in[3:0];
    assign scan_out[3:0] = chain[5];
    assign scan_out[4] = 1'b0;

endmodule
