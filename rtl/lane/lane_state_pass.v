// State pass: rescales each state value by its decay, adds the update and writes the row back.
module lane_state_pass (
    input  wire         clk,
    input  wire         reset,
    input  wire         starting,

    // row read, four cycles before the update of the row's first column arrives
    input  wire         read_valid,
    input  wire [5:0]   read_dimension,
    input  wire [5:0]   read_column,
    output reg  [3:0]   read_bank,
    output reg  [7:0]   read_address,

    // decay of the dimension, loaded one cycle before its first value
    input  wire         decay_valid,
    input  wire [1:0]   decay_index,
    input  wire [127:0] decay_word,

    // row values entering the multipliers two at a time, bank and pair given a cycle ahead
    input  wire [1:0]   enter_bank,
    input  wire         enter_pair,
    input  wire [511:0] bank_read,

    // updates, one a cycle, and the row element of the update arriving next
    input  wire [31:0]  update,
    input  wire [1:0]   next_element,

    // write-back as the sums of the row's last pair leave the adders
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

    // VALUE SELECT
    // One-hot selects are registered a cycle early, so the wide select fan-out settles while the bank words are captured
    reg  [7:0]  enter_select;           // {bank, pair}
    reg  [31:0] even_value;
    reg  [31:0] odd_value;
    integer     choice;

    always @(posedge clk) begin
        enter_select <= 8'd1 << {enter_bank, enter_pair};
    end

    always @(*) begin
        even_value = 32'd0;
        odd_value  = 32'd0;
        for (choice = 0; choice < 8; choice = choice + 1) begin
            even_value = even_value | ({32{enter_select[choice]}} & bank_read[(choice/2)*128 + (choice%2)*64 +: 32]);
            odd_value  = odd_value | ({32{enter_select[choice]}} & bank_read[(choice/2)*128 + (choice%2)*64 + 32 +: 32]);
        end
    end

    // MULTIPLY
    // Elements 0 and 1 of a row enter together, then 2 and 3, so the row's four sums are ready one cycle apart.
    // A starting step clears the products instead of the values, since the banks were not read.
    wire [31:0] even_product;
    wire [31:0] odd_product;

    lane_fp32_multiply u_multiply_even (
        .clk     (clk),
        .scale   (decay),
        .value   (even_value),
        .clear   (starting),
        .product (even_product)
    );

    lane_fp32_multiply u_multiply_odd (
        .clk     (clk),
        .scale   (decay),
        .value   (odd_value),
        .clear   (starting),
        .product (odd_product)
    );

    // ADD
    // The products of elements 0 and 1 meet their updates when the update of element 2 arrives, those of 2 and 3 a cycle later.
    // The even adder reads a register loaded with element 0 and then element 2, and the element is registered here,
    // to keep selects with a wide fan-out off the adder inputs.
    reg  [1:0]  update_element;
    reg  [31:0] update_delayed;
    reg  [31:0] even_update;
    wire [31:0] even_sum;
    wire [31:0] odd_sum;

    always @(posedge clk) begin
        update_element <= next_element;
        update_delayed <= update;
        even_update    <= update_element[1] ? update : update_delayed;
    end

    lane_fp32_add u_add_even (
        .clk   (clk),
        .left  (even_product),
        .right (even_update),
        .sum   (even_sum)
    );

    lane_fp32_add u_add_odd (
        .clk   (clk),
        .left  (odd_product),
        .right (update_element[0] ? update : update_delayed),
        .sum   (odd_sum)
    );

    // WRITE-BACK
    reg  [31:0] even_held;
    reg  [31:0] odd_held;

    always @(posedge clk) begin
        even_held <= even_sum;
        odd_held  <= odd_sum;
    end

    assign write_data = {odd_sum, even_sum, odd_held, even_held};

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
