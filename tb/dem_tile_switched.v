// dem_tile on the switched VDD_DEM rail, for the power-off simulation of the top's layout netlist.
`timescale 1ns/1ps

// We wrap the tile's own layout netlist (module dem_tile_layout) rather than its RTL, because the
// simulator runs the eight netlists in seconds, so the tiles are checked as they are laid out.
module dem_tile (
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
    output wire [1:0]  scan_out,
    output wire [14:0] element_en,
    output wire [11:0] lsb
);

    // The bench switches the rail. It starts off, as after VDD comes up with the PMIC idle.
    logic vdd_dem = 1'b0;
    wire  powered = vdd_dem === 1'b1;

    // A rail that drops loses the tile's state. The netlist's inputs go unknown and three clock
    // pulses load every flop with an unknown value.
    logic upset_clk = 1'b0;

    always @(negedge vdd_dem) begin
        repeat (3) begin
            #0.05 upset_clk = 1'b1;
            #0.05 upset_clk = 1'b0;
        end
    end

    wire [1:0]  layout_scan_out;
    wire [14:0] layout_element_en;
    wire [11:0] layout_lsb;

    dem_tile_layout u_layout (
        .sclk(powered ? sclk : upset_clk),
        .rst_n(powered ? rst_n : 1'bx),
        .sample(powered ? sample : {16{1'bx}}),
        .coef_we(powered ? coef_we : 1'bx),
        .coef_addr(powered ? coef_addr : {4{1'bx}}),
        .coef_data(powered ? coef_data : {16{1'bx}}),
        .coef_swap(powered ? coef_swap : 1'bx),
        .test_mode(powered ? test_mode : 1'bx),
        .scan_en(powered ? scan_en : 1'bx),
        .scan_in(powered ? scan_in : 2'bxx),
        .scan_out(layout_scan_out),
        .element_en(layout_element_en),
        .lsb(layout_lsb)
    );

    // unpowered outputs
    assign scan_out = powered ? layout_scan_out : 2'bxx;
    assign element_en = powered ? layout_element_en : {15{1'bx}};
    assign lsb = powered ? layout_lsb : {12{1'bx}};

endmodule
