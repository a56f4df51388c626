// LSB registers beside V and in O, so the LSBs leave with their own code.
module dem_lsb_delay (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [11:0]  lsb_in,
    output reg  [11:0]  lsb_out
);

    reg  [11:0] lsb_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            lsb_select <= 12'd0;
            lsb_out <= 12'd0;
        end else begin
            lsb_select <= lsb_in;
            lsb_out <= lsb_select;
        end
    end

endmodule
