// ASAP7 integrated clock gate, for netlist simulation (its Liberty model has no function)

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;
endmodule
