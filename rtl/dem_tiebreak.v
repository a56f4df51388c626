// Tie-break order from the LFSR, as one priority bit per pair.
// The LFSR steps once per decision and is reloaded with the new seed at a bank swap.
// Its state in stage Q's cycle gives the rotation r of that decision, which is registered
// beside the four sums, and in stage C's cycle the rotation becomes one priority bit per
// pair, registered beside the comparisons. Bit (i, j) is set when element i comes before
// element j on equal cost, that is when (i + 15 - r) mod 15 < (j + 15 - r) mod 15.
module dem_tiebreak (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          load,
    input  wire [15:0]   seed,
    output wire [104:0]  priority_bits
);

    // x^16 + x^14 + x^13 + x^11 + 1, Fibonacci form
    reg  [15:0] lfsr;

    always @(posedge clk) begin
        if (!rst_n)
            lfsr <= 16'd0;
        else if (load)
            lfsr <= seed;
        else
            lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end

    // rotation, stage Q
    reg  [3:0] rotation;

    always @(posedge clk) begin
        if (!rst_n)
            rotation <= 4'd0;
        else if (lfsr[3:0] == 4'd15)
            rotation <= 4'd0;
        else
            rotation <= lfsr[3:0];
    end

    // priority bits, stage C
    function integer pair_index;
        input integer i;
        input integer j;
        begin
            pair_index = i * 15 - (i * (i + 1)) / 2 + (j - i - 1);
        end
    endfunction

    function integer position;
        input integer element;
        input [3:0]   shift;
        integer       amount;
        begin
            amount = {28'd0, shift};
            if (element >= amount)
                position = element - amount;
            else
                position = element + 15 - amount;
        end
    endfunction

    genvar i;
    genvar j;

    generate
        for (i = 0; i < 14; i = i + 1) begin : g_row
            for (j = i + 1; j < 15; j = j + 1) begin : g_pair
                localparam P = pair_index(i, j);

                reg pair_priority;

                always @(posedge clk) begin
                    if (!rst_n)
                        pair_priority <= 1'b0;
                    else
                        pair_priority <= position(i, rotation) < position(j, rotation);
                end

                assign priority_bits[P] = pair_priority;
            end
        end
    endgenerate

endmodule
