// Test clock mux built from kit cells, so that synthesis keeps it as one known clock cell.
module dem_clock_mux (
    input  wire clk,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk_out
);

    wire functional;

    INVx2_ASAP7_75t_L u_select_n (
        .A(test_mode),
        .Y(functional)
    );

    AO22x2_ASAP7_75t_L u_mux (
        .A1(clk),
        .A2(functional),
        .B1(test_clk),
        .B2(test_mode),
        .Y(clk_out)
    );

endmodule
