// Logic that the channel-mute ECO adds to the released top. Its inputs are pins and ports of the
// released netlist, its outputs drive the D pins of the registers that change, and the mute unit
// itself is the one of the patched RTL. The reset multiplexers repeat those of dem_reset_sync,
// since the released netlist has no named net for either reset.
module dem_mute_patch (
    input  wire         pclk,
    input  wire         sclk,
    input  wire         test_mode,
    input  wire         presetn,
    input  wire         srst_n,
    input  wire         pclk_reset_held,
    input  wire         sclk_reset_held,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:2]  paddr,
    input  wire         pstrb0,
    input  wire [7:0]   pwdata,
    input  wire         ready_n,
    input  wire         reset_cut_n,
    input  wire [7:0]   read_data_next,
    input  wire         pslverr_next,
    input  wire [127:0] sample_next,
    output wire [7:0]   read_data_d,
    output wire         pslverr_d,
    output wire [127:0] sample_d
);

    // resets
    wire pclk_rst = test_mode ? !presetn : pclk_reset_held;
    wire sclk_rst = test_mode ? !srst_n : sclk_reset_held;

    // CHAN_MUTE access
    wire ready = !ready_n;
    wire reset_cut = !reset_cut_n;
    wire is_mute = paddr == 10'h006;
    wire access = psel && (!penable || !ready);
    wire write = psel && penable && ready && pwrite && !reset_cut && is_mute && pstrb0;
    wire read = !pclk_rst && access && !pwrite && !reset_cut && is_mute;

    wire [7:0] chan_mute;
    wire [7:0] mute;

    dem_mute u_mute (
        .pclk(pclk),
        .pclk_rst(pclk_rst),
        .write(write),
        .write_data(pwdata),
        .chan_mute(chan_mute),
        .sclk(sclk),
        .sclk_rst(sclk_rst),
        .mute(mute)
    );

    // The released read data of 0x018 is zero and its PSLVERR is set, so the register's value
    // is ORed into the one and the error is cleared.
    assign read_data_d = read_data_next | ({8{read}} & chan_mute);
    assign pslverr_d = pslverr_next && !(access && is_mute);

    genvar c;

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_channel
            assign sample_d[16*c +: 16] = sample_next[16*c +: 16] & {16{!mute[c]}};
        end
    endgenerate

endmodule
