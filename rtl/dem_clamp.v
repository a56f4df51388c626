// Output clamps of one tile, as kit AND gates so that they stay in the netlist as gates.
module dem_clamp (
    input  wire [14:0] tile_element_en,
    input  wire [11:0] tile_lsb,
    input  wire [1:0]  tile_scan_out,
    input  wire        dac_open,
    input  wire        scan_open,
    output wire [14:0] element_en,
    output wire [11:0] lsb,
    output wire [1:0]  scan_out
);

    genvar i;

    generate
        for (i = 0; i < 15; i = i + 1) begin : g_element
            AND2x2_ASAP7_75t_L u_and (
                .A(tile_element_en[i]),
                .B(dac_open),
                .Y(element_en[i])
            );
        end

        for (i = 0; i < 12; i = i + 1) begin : g_lsb
            AND2x2_ASAP7_75t_L u_and (
                .A(tile_lsb[i]),
                .B(dac_open),
                .Y(lsb[i])
            );
        end

        for (i = 0; i < 2; i = i + 1) begin : g_scan
            AND2x2_ASAP7_75t_L u_and (
                .A(tile_scan_out[i]),
                .B(scan_open),
                .Y(scan_out[i])
            );
        end
    endgenerate

endmodule
