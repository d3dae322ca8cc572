// Checks that every state row read by the pass is written back within 10 cycles with no read between.
module lane_row_check (
    input  wire        clk,
    input  wire        reset,
    input  wire [3:0]  bank_enable,
    input  wire [3:0]  bank_write,
    input  wire [31:0] bank_address,
    input  wire [3:0]  pass_read
);

    localparam BOUND = 10;
    localparam OPEN  = 4;

    logic       open_valid   [4][OPEN];
    logic [7:0] open_address [4][OPEN];
    logic [4:0] open_age     [4][OPEN];
    logic [7:0] address;
    logic       pending;
    logic       placed;
    logic       same_row;

    // Random start states are judged only once the reset has acted
    logic armed = 1'b0;

    always @(posedge clk) begin
        if (reset) begin
            armed <= 1'b1;
            for (int bank = 0; bank < 4; bank++) begin
                for (int entry = 0; entry < OPEN; entry++) begin
                    open_valid[bank][entry] <= 1'b0;
                end
            end
        end else if (armed) begin
            for (int bank = 0; bank < 4; bank++) begin
                address = bank_address[bank*8 +: 8];
                pending = 1'b0;
                placed  = 1'b0;

                for (int entry = 0; entry < OPEN; entry++) begin
                    if (open_valid[bank][entry]) begin
                        same_row = bank_enable[bank] && (open_address[bank][entry] == address);

                        open_age[bank][entry] <= open_age[bank][entry] + 5'd1;
                        if (same_row) begin
                            pending = 1'b1;
                        end
                        if (same_row && bank_write[bank]) begin
                            open_valid[bank][entry] <= 1'b0;
                        end else begin
                            assert (open_age[bank][entry] < BOUND)
                                else $error("state bank %0d row %0d not written back within %0d cycles", bank, open_address[bank][entry], BOUND);
                        end
                    end
                end

                if (bank_enable[bank] && !bank_write[bank]) begin
                    assert (!pending)
                        else $error("state bank %0d row %0d read again before its write-back", bank, address);
                end

                if (pass_read[bank]) begin
                    for (int entry = 0; entry < OPEN; entry++) begin
                        if (!placed && !open_valid[bank][entry]) begin
                            open_valid[bank][entry]   <= 1'b1;
                            open_address[bank][entry] <= address;
                            open_age[bank][entry]     <= 5'd1;
                            placed = 1'b1;
                        end
                    end
                    assert (placed)
                        else $error("state bank %0d has more than %0d rows open", bank, OPEN);
                end
            end
        end
    end

endmodule
