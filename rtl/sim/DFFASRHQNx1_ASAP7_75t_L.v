// Simulation model of the kit's flop with asynchronous reset and set, which the kit ships no
// model for in this threshold flavour.
module DFFASRHQNx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    output wire QN
);

    reg q;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN)
            q <= 1'b0;
        else if (!SETN)
            q <= 1'b1;
        else
            q <= D;
    end

    // A reset or set that is already low when simulation starts gives no edge, so it is
    // applied once at time 0 as well.
    initial begin
        #0;
        if (RESETN === 1'b0)
            q = 1'b0;
        else if (SETN === 1'b0)
            q = 1'b1;
    end

    assign QN = ~q;

endmodule
