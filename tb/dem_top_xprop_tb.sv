// Four-state reset bench of dem_top: no control output unknown after reset.
`timescale 1ns/1ps

module dem_top_xprop_tb;

    real sclk_period = 1.176;
    real pclk_period = 10.0;

    // Every input starts unknown, as the pins are before the board drives them.
    reg         sclk;
    reg         srst_n;
    reg  [15:0] sample [8];
    reg         pclk;
    reg         presetn;
    reg  [11:0] paddr;
    reg         psel;
    reg         penable;
    reg         pwrite;
    reg  [31:0] pwdata;
    reg  [3:0]  pstrb;
    reg         pmic_dem_good;
    reg         tclk;
    reg         test_mode;
    reg         scan_en;
    reg  [17:0] scan_in;

    wire [14:0] dac_en [8];
    wire [11:0] dac_lsb [8];
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        irq;
    wire        pmic_dem_en;
    wire [17:0] scan_out;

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

    // With sclk stopped the DAC registers cannot clear, so the closed clamps are read at the
    // clamp outputs, the one place inside the top that this bench looks at.
`ifdef DEM_NETLIST
    // The layout netlist is flat. The generated probes name its clamp gates and every flop, and
    // the top's own scan chains end in flops that hold nothing before their clock runs.
    dem_top_dac_clamps u_clamps ();
    dem_top_flops u_flops ();
    localparam logic [17:0] RESET_SCAN_OUT = 18'h0ffff;

    function automatic logic [26:0] clamp_out(input int c);
        clamp_out = 27'h0;
        for (int i = 0; i < 27; i++)
            clamp_out[i] = u_clamps.state[27 * c + i];
    endfunction
`else
    localparam logic [17:0] RESET_SCAN_OUT = 18'h3ffff;

    function automatic logic [26:0] clamp_out(input int c);
        case (c)
            0: return {dut.u_clamp0.lsb, dut.u_clamp0.element_en};
            1: return {dut.u_clamp1.lsb, dut.u_clamp1.element_en};
            2: return {dut.u_clamp2.lsb, dut.u_clamp2.element_en};
            3: return {dut.u_clamp3.lsb, dut.u_clamp3.element_en};
            4: return {dut.u_clamp4.lsb, dut.u_clamp4.element_en};
            5: return {dut.u_clamp5.lsb, dut.u_clamp5.element_en};
            6: return {dut.u_clamp6.lsb, dut.u_clamp6.element_en};
            default: return {dut.u_clamp7.lsb, dut.u_clamp7.element_en};
        endcase
    endfunction
`endif

    // clocks
    bit sclk_run = 0;
    bit pclk_run = 0;

    always begin
        wait (sclk_run);
        #(sclk_period / 2.0) sclk = !sclk;
    end

    always begin
        wait (pclk_run);
        #(pclk_period / 2.0) pclk = !pclk;
    end

    // board PMIC
    always @(posedge pmic_dem_en) begin
        #100;
        if (pmic_dem_en === 1'b1)
            pmic_dem_good = 1'b1;
    end

    always @(negedge pmic_dem_en) begin
        #50;
        pmic_dem_good = 1'b0;
    end

    // checks
    int errors = 0;
    string phase = "start";

    task automatic fail(input string text);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t ps, %s: %s", $realtime, phase, text);
    endtask

    task automatic expect_known(input string name, input logic [31:0] value);
        if ($isunknown(value))
            fail($sformatf("%s unknown (%b)", name, value));
    endtask

    task automatic expect_value(input string name, input logic [31:0] value, input logic [31:0] want);
        if (value !== want)
            fail($sformatf("%s is %b, expected %b", name, value, want));
    endtask

    task automatic check_controls();
        expect_known("pmic_dem_en", pmic_dem_en);
        expect_known("pready", pready);
        expect_known("pslverr", pslverr);
        expect_known("irq", irq);
        expect_known("scan_out", scan_out);
        for (int c = 0; c < 8; c++) begin
            expect_known($sformatf("dac_en_ch%0d", c), dac_en[c]);
            expect_known($sformatf("dac_lsb_ch%0d", c), dac_lsb[c]);
        end
`ifdef DEM_NETLIST
        if (u_flops.unknown() != 0)
            fail($sformatf("%0d flops unknown, %s first", u_flops.unknown(), u_flops.first_unknown()));
`endif
    endtask

    bit watching = 0;

    always @(negedge sclk)
        if (watching)
            check_controls();

    always @(negedge pclk)
        if (watching)
            check_controls();

    // APB
    task automatic apb(input bit write, input [11:0] addr, input [31:0] data, output [31:0] read);
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = addr;
        pwdata = data;
        pstrb = 4'hf;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        do
            @(negedge pclk);
        while (pready !== 1'b1);
        read = prdata;
        expect_known($sformatf("prdata of 0x%03x", addr), prdata);
        expect_value($sformatf("pslverr of 0x%03x", addr), pslverr, 0);
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
    endtask

    localparam CTRL = 12'h000;
    localparam STATUS = 12'h004;
    localparam IRQ_ENABLE = 12'h00c;

    // watchdog
    initial begin
        #20000;
        $display("ERROR watchdog at %0t ps", $realtime);
        $display("BENCH FAIL");
        $finish;
    end

    logic [31:0] read;
    int unknown_pins;

    initial begin
        void'($value$plusargs("period_ns=%f", sclk_period));

        // supply up, resets low, clocks stopped
        #2;
        phase = "clocks stopped";
        srst_n = 1'b0;
        presetn = 1'b0;
        sclk = 1'b0;
        pclk = 1'b0;
        tclk = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 18'h0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'h0;
        pwdata = 32'h0;
        pstrb = 4'h0;
        for (int c = 0; c < 8; c++)
            sample[c] = 16'h8000 + 16'h1111 * c;

        // The PMIC's good output is left unknown here, since the closed clamps and a low
        // enable must not depend on it.
        #20;

        expect_value("pmic_dem_en", pmic_dem_en, 0);
        expect_value("pready", pready, 0);
        expect_value("scan_out", scan_out & RESET_SCAN_OUT, 0);
        if (!$isunknown(pmic_dem_good))
            fail("pmic_dem_good already driven");
        for (int c = 0; c < 8; c++)
            expect_value($sformatf("clamp outputs of channel %0d", c), clamp_out(c), 0);

        // Tiles and DAC registers have seen no clock yet. Unknown tile outputs show that the
        // clamp check above was made against real unknowns.
        if (!$isunknown(dut.u_tile0.element_en))
            fail("tile 0 outputs already known, so the clamp check proves nothing");
        unknown_pins = 0;
        for (int c = 0; c < 8; c++)
            for (int i = 0; i < 27; i++)
                unknown_pins += $isunknown({dac_lsb[c], dac_en[c]} >> i & 1);
        $display("clocks stopped: pmic_dem_en %b, pready %b, scan_out %h, clamps closed, %0d DAC pins unknown before the first sclk edge",
                 pmic_dem_en, pready, scan_out, unknown_pins);

        // Clocks run with the resets held for their minimum lengths. The DAC registers clear by the
        // second sclk edge.
        phase = "reset with clocks";
        pmic_dem_good = 1'b0;
        sclk_run = 1;
        #3.3;
        pclk_run = 1;
        fork
            begin
                repeat (2) @(posedge sclk);
                @(negedge sclk);
                for (int c = 0; c < 8; c++)
                    expect_value($sformatf("DAC pins of channel %0d in reset", c), {dac_lsb[c], dac_en[c]}, 0);
                expect_value("pmic_dem_en in reset", pmic_dem_en, 0);
                repeat (2) @(posedge sclk);
                @(negedge sclk);
                srst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge pclk);
                @(negedge pclk);
                presetn = 1'b1;
            end
        join
        phase = "after reset";
        watching = 1;
        check_controls();
        $display("%0t ps: both resets released after 4 cycles of their clocks", $realtime);

        // idle, then a few register accesses
        repeat (16) @(posedge pclk);
        apb(1'b0, STATUS, 0, read);
        $display("STATUS 0x%08x", read);
        apb(1'b1, IRQ_ENABLE, 32'h1f, read);
        apb(1'b0, IRQ_ENABLE, 0, read);
        expect_value("IRQ_ENABLE", read, 32'h1f);

        // power-up, so that the tiles leave their unknown state through their own reset
        phase = "power-up";
        apb(1'b1, CTRL, 32'h1, read);
        fork : wait_on
            begin
                do begin
                    repeat (20) @(posedge pclk);
                    apb(1'b0, STATUS, 0, read);
                end while (read[4] !== 1'b1);
            end
            begin
                #15000;
                fail("tiles not on after 15 us");
            end
        join_any
        disable wait_on;
        repeat (40) @(posedge sclk);
        @(negedge sclk);
        for (int c = 0; c < 8; c++)
            if ($countones(dac_en[c]) != ((sample[c] ^ 16'h8000) >> 12))
                fail($sformatf("dac_en_ch%0d %b does not hold k = %0d elements", c, dac_en[c],
                               (sample[c] ^ 16'h8000) >> 12));
        $display("%0t ps: tiles on, STATUS 0x%08x, pmic_dem_en %b, irq %b", $realtime, read, pmic_dem_en, irq);

        watching = 0;
        $display("%0d errors", errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
