// Scan shift of both dem_tile chains on a layout netlist
`timescale 1ns / 1ps

module scan_shift_tb;
    localparam int CHAINS = 2;

    logic sclk = 1'b0;
    logic rst_n = 1'b0;
    logic [15:0] sample = '0;
    logic coef_we = 1'b0;
    logic [3:0] coef_addr = '0;
    logic [15:0] coef_data = '0;
    logic coef_swap = 1'b0;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    wire [14:0] element_en;
    wire [11:0] lsb;

    dem_tile dut (
        .sclk(sclk),
        .rst_n(rst_n),
        .sample(sample),
        .coef_we(coef_we),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_swap(coef_swap),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .element_en(element_en),
        .lsb(lsb)
    );

    // Test clock at 10 ns
    always #5 sclk = ~sclk;

    int length [CHAINS];
    int invert [CHAINS];
    int cycles;
    int extra = 300;
    bit sent [CHAINS][$];
    int matched [CHAINS];
    int missed [CHAINS];
    int first_miss [CHAINS];
    logic [31:0] lfsr = 32'h1;

    initial begin
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) $fatal(1, "no +length%0d", c);
            if (!$value$plusargs($sformatf("invert%0d=%%d", c), invert[c])) $fatal(1, "no +invert%0d", c);
            matched[c] = 0;
            missed[c] = 0;
            first_miss[c] = -1;
        end
        cycles = (length[0] > length[1] ? length[0] : length[1]) + extra;

        // Shift a pseudo-random pattern into each chain; scan_in changes on the falling edge
        // and scan_out is read just before each rising edge.
        for (int t = 0; t < cycles; t++) begin
            @(negedge sclk);
            for (int c = 0; c < CHAINS; c++) begin
                if (t >= length[c]) begin
                    if (scan_out[c] === (sent[c][t - length[c]] ^ invert[c][0])) matched[c]++;
                    else begin
                        missed[c]++;
                        if (first_miss[c] < 0) first_miss[c] = t;
                    end
                end
            end
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = lfsr[7 * c + 3];
                sent[c].push_back(scan_in[c]);
            end
        end

        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %0d: length %0d, inverted %0d, %0d bits matched, %0d missed%s", c, length[c], invert[c],
                     matched[c], missed[c], missed[c] > 0 ? $sformatf(" (first at cycle %0d)", first_miss[c]) : "");
        end
        if (missed[0] == 0 && missed[1] == 0 && matched[0] > 0 && matched[1] > 0) $display("SCAN SHIFT PASS");
        else $display("SCAN SHIFT FAIL");
        $finish;
    end
endmodule
