// Simulation model of the kit's clock gating cell, which the kit ships no model for.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    /* verilator lint_off LATCH */
    always @* begin
        if (!CLK)
            open = ENA | SE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & open;

endmodule
