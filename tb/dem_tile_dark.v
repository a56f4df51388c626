// Stand-in for dem_tile with VDD_DEM switched off, for the clamp simulation only: every output
// is unknown.
module dem_tile #(
    parameter TAPS = 10
) (
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        sclk,
    input  wire        rst_n,
    input  wire [15:0] sample,
    input  wire        coef_we,
    input  wire [3:0]  coef_addr,
    input  wire [15:0] coef_data,
    input  wire        coef_swap,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]  scan_out,
    output wire [14:0] element_en,
    output wire [11:0] lsb
);

    assign scan_out = 2'bxx;
    assign element_en = {15{1'bx}};
    assign lsb = {12{1'bx}};

endmodule
