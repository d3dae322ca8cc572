// State pass: rescales each state value by its decay, adds the update and writes the row back.
module lane_state_pass (
    input  wire         clk,
    input  wire         reset,
    input  wire         starting,

    // row read, nine cycles after the update cycle of the row's first column was issued
    input  wire         read_valid,
    input  wire [5:0]   read_dimension,
    input  wire [5:0]   read_column,
    output reg  [3:0]   read_bank,
    output reg  [7:0]   read_address,

    // decay of the dimension, loaded one cycle before its first value
    input  wire         decay_valid,
    input  wire [1:0]   decay_index,
    input  wire [127:0] decay_word,

    // value entering the multiply two cycles before its update arrives
    input  wire [1:0]   enter_bank,
    input  wire [1:0]   enter_element,
    input  wire [511:0] bank_read,
    input  wire [31:0]  update,

    // write-back as the sum of the row's last value leaves the adder
    input  wire         write_valid,
    input  wire [5:0]   write_dimension,
    input  wire [5:0]   write_column,
    output reg  [3:0]   write_bank,
    output reg  [7:0]   write_address,
    output wire [127:0] write_data,
    output reg          done
);

    // ROW READ
    always @(*) begin
        read_bank    = 4'd0;
        read_address = {read_dimension[5:2], read_column[5:2]};
        if (read_valid && (read_column[1:0] == 2'd0) && !starting) begin
            read_bank[read_dimension[1:0]] = 1'b1;
        end
    end

    // DECAY
    reg  [31:0] decay;

    always @(posedge clk) begin
        if (decay_valid) begin
            decay <= decay_word[decay_index*32 +: 32];
        end
    end

    // MULTIPLY AND ADD
    // A starting step clears the product instead of the value, since the banks were not read
    wire [127:0] row_word  = bank_read[enter_bank*128 +: 128];
    wire [31:0]  old_value = row_word[enter_element*32 +: 32];
    wire [31:0]  product;
    wire [31:0]  new_value;

    lane_fp32_multiply u_multiply (
        .clk     (clk),
        .scale   (decay),
        .value   (old_value),
        .clear   (starting),
        .product (product)
    );

    lane_fp32_add u_add (
        .clk   (clk),
        .left  (product),
        .right (update),
        .sum   (new_value)
    );

    // WRITE-BACK
    reg  [31:0] held [0:2];

    always @(posedge clk) begin
        if (write_valid && (write_column[1:0] != 2'd3)) begin
            held[write_column[1:0]] <= new_value;
        end
    end

    assign write_data = {new_value, held[2], held[1], held[0]};

    always @(*) begin
        write_bank    = 4'd0;
        write_address = {write_dimension[5:2], write_column[5:2]};
        if (write_valid && (write_column[1:0] == 2'd3)) begin
            write_bank[write_dimension[1:0]] = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            done <= 1'b0;
        end else begin
            done <= write_valid && (write_dimension == 6'd63) && (write_column == 6'd63);
        end
    end

endmodule
