// Clamp bench of dem_top: unpowered tiles stay hidden at the ports, and the clamps close in time.
`timescale 1ns/1ps

module dem_top_clamp_tb;

    real sclk_period = 1.176;
    real pclk_period = 10.0;
    real tclk_period = 10.0;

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

    // clocks
    bit sclk_run = 0;
    bit pclk_run = 0;
    bit tclk_run = 0;

    always begin
        wait (sclk_run);
        #(sclk_period / 2.0) sclk = !sclk;
    end

    always begin
        wait (pclk_run);
        #(pclk_period / 2.0) pclk = !pclk;
    end

    always begin
        wait (tclk_run);
        #(tclk_period / 2.0) tclk = !tclk;
    end

    // Board PMIC. With the rail off it never reports good, and a rail failure drops good at
    // once.
    bit rail_off = 0;

    always @(posedge pmic_dem_en) begin
        #100;
        if (pmic_dem_en === 1'b1 && !rail_off)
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

    // Every top output, and with the tiles unpowered the DAC pins and tile scan outputs must also
    // read 0 (clamped).
    bit watching = 0;
    bit unpowered = 0;

    task automatic check_outputs();
        expect_known("pmic_dem_en", pmic_dem_en);
        expect_known("pready", pready);
        expect_known("pslverr", pslverr);
        expect_known("irq", irq);
        expect_known("prdata", prdata);
        expect_known("scan_out", scan_out);
        for (int c = 0; c < 8; c++) begin
            expect_known($sformatf("dac_en_ch%0d", c), dac_en[c]);
            expect_known($sformatf("dac_lsb_ch%0d", c), dac_lsb[c]);
        end
        if (unpowered) begin
`ifdef DEM_NETLIST
            // The layout's chains 16 and 17 end in the top's own flops, which no clamp covers
            expect_value("scan_out of the tile chains", scan_out[15:0], 0);
`else
            expect_value("scan_out", scan_out, 0);
`endif
            for (int c = 0; c < 8; c++)
                expect_value($sformatf("DAC pins of channel %0d", c), {dac_lsb[c], dac_en[c]}, 0);
        end
    endtask

    always @(negedge sclk)
        if (watching)
            check_outputs();

    always @(negedge pclk)
        if (watching)
            check_outputs();

    always @(negedge tclk)
        if (watching)
            check_outputs();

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
        expect_known($sformatf("pslverr of 0x%03x", addr), pslverr);
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
    endtask

    localparam CTRL = 12'h000;
    localparam STATUS = 12'h004;
    localparam IRQ_STATUS = 12'h008;
    localparam IRQ_ENABLE = 12'h00c;
    localparam LOAD = 12'h010;
    localparam ABANDONED = 12'h014;
    localparam PMIC_ON = 4'd2;
    localparam OFF_WAIT = 4'd0;

    logic [31:0] read;

    task automatic drive_idle();
        tclk = 1'b0;
        sclk = 1'b0;
        pclk = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 18'h0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'h0;
        pwdata = 32'h0;
        pstrb = 4'h0;
        pmic_dem_good = 1'b0;
        srst_n = 1'b0;
        presetn = 1'b0;
    endtask

    task automatic functional_reset();
        sclk_run = 1;
        #3.3;
        pclk_run = 1;
        fork
            begin
                repeat (8) @(posedge sclk);
                @(negedge sclk);
                srst_n = 1'b1;
            end
            begin
                repeat (6) @(posedge pclk);
                @(negedge pclk);
                presetn = 1'b1;
            end
        join
    endtask

    task automatic wait_state(input [3:0] code, input real limit_ns);
        fork : poll
            begin
                do begin
                    repeat (10) @(posedge pclk);
                    apb(1'b0, STATUS, 0, read);
                end while (read[3:0] !== code);
            end
            begin
                #(limit_ns);
                fail($sformatf("sequencer not in state %0d after %0.0f ns (STATUS 0x%08x)", code, limit_ns, read));
            end
        join_any
        disable poll;
    endtask

    task automatic wait_tiles_on();
        fork : poll
            begin
                do begin
                    repeat (20) @(posedge pclk);
                    apb(1'b0, STATUS, 0, read);
                end while (read[4] !== 1'b1);
            end
            begin
                #15000;
                fail($sformatf("tiles not on after 15 us (STATUS 0x%08x)", read));
            end
        join_any
        disable poll;
    endtask

    // Tiles unpowered, functional mode: the sequencer asks the PMIC for power that never comes,
    // while software reads and writes every register.
    task automatic run_func();
        logic [11:0] registers [6] = '{CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, LOAD, ABANDONED};

        unpowered = 1;
        rail_off = 1;
        functional_reset();
        phase = "func, tiles unpowered";
        watching = 1;

        apb(1'b1, IRQ_ENABLE, 32'h1f, read);
        apb(1'b1, CTRL, 32'h1, read);
        wait_state(PMIC_ON, 6000);
        expect_value("pmic_dem_en in PMIC_ON", pmic_dem_en, 1);
        apb(1'b1, LOAD, 32'hff, read);

        for (int c = 0; c < 8; c++)
            for (int a = 0; a < 16; a++)
                apb(1'b1, 12'h100 + 12'h40 * c + 4 * a, 32'h0000_0a50 + 16 * c + a, read);
        for (int c = 0; c < 8; c++)
            for (int a = 0; a < 16; a++)
                apb(1'b0, 12'h100 + 12'h40 * c + 4 * a, 0, read);
        foreach (registers[i]) begin
            apb(1'b0, registers[i], 0, read);
            $display("register 0x%03x reads 0x%08x", registers[i], read);
        end
        apb(1'b0, STATUS, 0, read);
        expect_value("STATUS state and TILES_ON", read[4:0], {1'b0, PMIC_ON});

        apb(1'b1, CTRL, 32'h0, read);
        wait_state(OFF_WAIT, 1000);
        repeat (20) @(posedge sclk);
        expect_value("pmic_dem_en after POWER_REQ = 0", pmic_dem_en, 0);
    endtask

    // Tiles unpowered, test mode: scan shift on tclk with the raw pmic_dem_good low, so the tile
    // scan outputs stay clamped.
    task automatic run_shift();
        unpowered = 1;
        rail_off = 1;
        test_mode = 1'b1;
        tclk_run = 1;
        repeat (4) @(posedge tclk);
        @(negedge tclk);
        srst_n = 1'b1;
        presetn = 1'b1;
        phase = "shift, tiles unpowered";
        watching = 1;

        for (int cycle = 0; cycle < 400; cycle++) begin
            @(negedge tclk);
            scan_en = (cycle % 100) < 96;
            scan_in = $urandom;
            if (pmic_dem_en !== 1'b1)
                fail("pmic_dem_en not held high in test_mode");
        end
    endtask

    // Running tiles: the cycles from a fall of pmic_dem_good to closed clamps. The DAC
    // register adds one edge after the clamps, so the clamps are closed one edge before the
    // pins first read 0.
    int close_worst = 0;

    task automatic run_close();
        real offsets [3] = '{0.1, 0.45, 0.85};
        int edges;
        bit zero;

        for (int c = 0; c < 8; c++)
            sample[c] = 16'h0555 + 16'h1000 * c;
        functional_reset();
        phase = "close, tiles running";
        watching = 1;

        foreach (offsets[f]) begin
            rail_off = 0;
            apb(1'b1, CTRL, 32'h1, read);
            wait_tiles_on();
            repeat (20) @(posedge sclk);
            @(negedge sclk);
            for (int c = 0; c < 8; c++)
                if (dac_lsb[c] !== 12'h555 || $countones(dac_en[c]) != ((sample[c] ^ 16'h8000) >> 12))
                    fail($sformatf("channel %0d pins %h %b before the fall", c, dac_lsb[c], dac_en[c]));

            @(posedge sclk);
            #(offsets[f] * sclk_period);
            rail_off = 1;
            pmic_dem_good = 1'b0;
            edges = 0;
            do begin
                @(posedge sclk);
                edges++;
                @(negedge sclk);
                zero = 1;
                for (int c = 0; c < 8; c++)
                    if ({dac_lsb[c], dac_en[c]} !== 27'h0)
                        zero = 0;
            end while (!zero && edges < 20);
            $display("good fell %0.2f of a cycle after an edge: DAC pins 0 after edge %0d, clamps closed at edge %0d",
                     offsets[f], edges, edges - 1);
            if (!zero) begin
                errors++;
                $display("ERROR DAC pins still not 0 twenty edges after the fall");
            end
            if (edges - 1 > close_worst)
                close_worst = edges - 1;

            repeat (50) begin
                @(negedge sclk);
                for (int c = 0; c < 8; c++)
                    if ({dac_lsb[c], dac_en[c]} !== 27'h0)
                        fail($sformatf("channel %0d pins not 0 after closing", c));
            end
            expect_value("pmic_dem_en after the fall", pmic_dem_en, 0);

            // clear the fault lock for the next power-up
            apb(1'b1, CTRL, 32'h0, read);
            repeat (10) @(posedge pclk);
        end
        $display("FIGURE clamp_close_cycles %0d", close_worst);
        if (close_worst > 4) begin
            errors++;
            $display("ERROR clamps closed %0d edges after the fall, more than 4", close_worst);
        end
    endtask

    // watchdog
    initial begin
        #40000;
        $display("ERROR watchdog at %0t ps", $realtime);
        $display("BENCH FAIL");
        $finish;
    end

    string test = "func";

    initial begin
        void'($value$plusargs("period_ns=%f", sclk_period));
        void'($value$plusargs("test=%s", test));
        drive_idle();
        for (int c = 0; c < 8; c++)
            sample[c] = 16'h8000 + 16'h1111 * c;
        #2;

        case (test)
            "func": run_func();
            "shift": run_shift();
            "close": run_close();
            default: fail($sformatf("no test %s", test));
        endcase

        watching = 0;
        $display("%s: %0d errors", test, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
