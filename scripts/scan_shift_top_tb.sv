// Scan shift of all dem_top chains on the layout netlist, tiles included
`timescale 1ns / 1ps

module scan_shift_top_tb;
    localparam int CHAINS = 18;

    logic sclk = 1'b0;
    logic srst_n = 1'b1;
    logic [15:0] sample [8];
    logic pclk = 1'b0;
    logic presetn = 1'b1;
    logic [11:0] paddr = '0;
    logic psel = 1'b0;
    logic penable = 1'b0;
    logic pwrite = 1'b0;
    logic [31:0] pwdata = '0;
    logic [3:0] pstrb = '0;
    logic pmic_dem_good = 1'b1;
    logic tclk = 1'b0;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    wire [14:0] dac_en [8];
    wire [11:0] dac_lsb [8];
    wire [31:0] prdata;
    wire pready;
    wire pslverr;
    wire irq;
    wire pmic_dem_en;

    initial for (int c = 0; c < 8; c++) sample[c] = '0;

    dem_top dut (
        .sclk(sclk),
        .srst_n(srst_n),
        .sample_ch0(sample[0]),
        .sample_ch1(sample[1]),
        .sample_ch2(sample[2]),
        .sample_ch3(sample[3]),
        .sample_ch4(sample[4]),
        .sample_ch5(sample[5]),
        .sample_ch6(sample[6]),
        .sample_ch7(sample[7]),
        .dac_en_ch0(dac_en[0]),
        .dac_en_ch1(dac_en[1]),
        .dac_en_ch2(dac_en[2]),
        .dac_en_ch3(dac_en[3]),
        .dac_en_ch4(dac_en[4]),
        .dac_en_ch5(dac_en[5]),
        .dac_en_ch6(dac_en[6]),
        .dac_en_ch7(dac_en[7]),
        .dac_lsb_ch0(dac_lsb[0]),
        .dac_lsb_ch1(dac_lsb[1]),
        .dac_lsb_ch2(dac_lsb[2]),
        .dac_lsb_ch3(dac_lsb[3]),
        .dac_lsb_ch4(dac_lsb[4]),
        .dac_lsb_ch5(dac_lsb[5]),
        .dac_lsb_ch6(dac_lsb[6]),
        .dac_lsb_ch7(dac_lsb[7]),
        .pclk(pclk),
        .presetn(presetn),
        .paddr(paddr),
        .psel(psel),
        .penable(penable),
        .pwrite(pwrite),
        .pwdata(pwdata),
        .pstrb(pstrb),
        .prdata(prdata),
        .pready(pready),
        .pslverr(pslverr),
        .irq(irq),
        .pmic_dem_en(pmic_dem_en),
        .pmic_dem_good(pmic_dem_good),
        .tclk(tclk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Test clock at 10 ns; sclk and pclk stay low
    always #5 tclk = ~tclk;

    int length [CHAINS];
    int invert [CHAINS];
    int longest = 0;
    int cycles;
    int extra = 300;
    logic [CHAINS-1:0] sent [$];
    int matched [CHAINS];
    int missed [CHAINS];
    int first_miss [CHAINS];
    int rail_low = 0;
    int unknown = 0;
    int failed = 0;
    int dac_changes = 0;
    logic [31:0] lfsr [CHAINS];
    logic [31:0] signature = '0;
    logic [CHAINS + 216 - 1:0] pins;
    logic [CHAINS + 216 - 1:0] previous;

    function automatic logic [CHAINS + 216 - 1:0] observed();
        logic [CHAINS + 216 - 1:0] all = scan_out;
        for (int c = 0; c < 8; c++) all = {all, dac_en[c], dac_lsb[c]};
        return all;
    endfunction

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) $fatal(1, "no +length%0d", c);
            if (!$value$plusargs($sformatf("invert%0d=%%d", c), invert[c])) $fatal(1, "no +invert%0d", c);
            if (length[c] > longest) longest = length[c];
            lfsr[c] = 32'h9e3779b9 * (c + 1);
            matched[c] = 0;
            missed[c] = 0;
            first_miss[c] = -1;
        end
        cycles = longest + extra;

        // scan_in changes on the falling edge of tclk; outputs are read just before each rising edge
        for (int t = 0; t < cycles; t++) begin
            @(negedge tclk);
            if (pmic_dem_en !== 1'b1) rail_low++;
            pins = observed();
            if (t > 0 && pins[215:0] != previous[215:0]) dac_changes++;
            previous = pins;
            for (int c = 0; c < CHAINS; c++) begin
                if (t >= length[c]) begin
                    if (scan_out[c] === (sent[t - length[c]][c] ^ invert[c][0])) matched[c]++;
                    else begin
                        missed[c]++;
                        if (first_miss[c] < 0) first_miss[c] = t;
                    end
                end
            end

            // Every chain is flushed after the longest one, so every pin must be known from then on
            if (t >= longest) begin
                if ($isunknown(pins)) unknown++;
                for (int b = 0; b < $bits(pins); b++)
                    signature = {signature[30:0], signature[31] ^ signature[21] ^ signature[1] ^ signature[0] ^ pins[b]};
            end

            // One pseudo-random pattern per chain, from its own start value
            for (int c = 0; c < CHAINS; c++) begin
                lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
                scan_in[c] = lfsr[c][0];
            end
            sent.push_back(scan_in);
        end

        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %0d: length %0d, inverted %0d, %0d bits matched, %0d missed%s", c, length[c], invert[c],
                     matched[c], missed[c], missed[c] > 0 ? $sformatf(" (first at cycle %0d)", first_miss[c]) : "");
            if (missed[c] > 0 || matched[c] == 0) failed++;
        end
        $display("check pmic_dem_en low in %0d of %0d cycles", rail_low, cycles);
        $display("check unknown scan_out or DAC pins in %0d of %0d cycles after the flush", unknown, cycles - longest);
        $display("check DAC pins changed in %0d of %0d cycles", dac_changes, cycles);
        $display("signature %08h", signature);
        if (failed == 0 && rail_low == 0 && unknown == 0) $display("SCAN SHIFT PASS");
        else $display("SCAN SHIFT FAIL");
        $finish;
    end
endmodule
