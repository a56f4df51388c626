// Power-off bench of the dem_top layout netlist: VDD_DEM goes off and comes back, in functional
// and in test mode, and the DAC pins follow the tile models after each reload.
`timescale 1ns/1ps

`ifndef DEM_TAPS
`define DEM_TAPS 10
`endif

module dem_top_poweroff_tb;

    localparam int TAPS = `DEM_TAPS;
    localparam int COMPARE_EDGES = 300;

    // The PMIC lowers good at least this long before VDD_DEM leaves its range.
    localparam real RAIL_WARNING = 10.0;

    real sclk_period = 1.176;
    real pclk_period = 10.0;
    real tclk_period = 10.0;

    logic        sclk = 1'b0;
    logic        srst_n;
    logic [15:0] sample [8];
    logic        pclk = 1'b0;
    logic        presetn;
    logic [11:0] paddr;
    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [31:0] pwdata;
    logic [3:0]  pstrb;
    wire         pmic_dem_good;
    logic        tclk = 1'b0;
    logic        test_mode;
    logic        scan_en;
    logic [17:0] scan_in;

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

    // every flop of the top netlist, generated from it
    dem_top_flops u_flops ();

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

    // In test_mode both domains run on tclk.
    wire sample_clk = test_mode === 1'b1 ? tclk : sclk;
    wire bus_clk = test_mode === 1'b1 ? tclk : pclk;

    // Board PMIC and the rail. In test_mode pmic_dem_en is forced high, so the tester works the
    // PMIC itself.
    logic pmic_fault = 1'b0;
    logic tester_enable = 1'b0;
    wire  pmic_request = test_mode === 1'b1 ? tester_enable : pmic_dem_en;

    dem_top_pmic u_pmic (
        .enable(pmic_request),
        .fault(pmic_fault),
        .rise_ns(250),
        .fall_ns(300),
        .good(pmic_dem_good)
    );

    bit rail_on = 0;
    bit tiles_cleared = 0;

    task automatic set_rail(input bit on);
        rail_on = on;
        tiles_cleared = 0;
        dut.u_tile0.vdd_dem = on;
        dut.u_tile1.vdd_dem = on;
        dut.u_tile2.vdd_dem = on;
        dut.u_tile3.vdd_dem = on;
        dut.u_tile4.vdd_dem = on;
        dut.u_tile5.vdd_dem = on;
        dut.u_tile6.vdd_dem = on;
        dut.u_tile7.vdd_dem = on;
    endtask

    always @(posedge pmic_dem_good)
        set_rail(1);

    always @(negedge pmic_dem_good) begin
        #(RAIL_WARNING);
        if (pmic_dem_good !== 1'b1)
            set_rail(0);
    end

    // A powered tile holds no known value until a clock edge with its reset low. The tiles share
    // their reset and clock enable, so tile 0 stands for all.
    always @(posedge dut.u_tile0.sclk)
        if (rail_on && dut.u_tile0.rst_n === 1'b0)
            tiles_cleared = 1;

    // Tile models, fed from the tile pins, and the DAC register after them
    wire [14:0] model_en [8];
    wire [11:0] model_lsb [8];
    logic [26:0] model_dac [8];

`define TILE_MODEL(c) \
    dem_tile_model #( \
        .TAPS(TAPS) \
    ) u_model``c ( \
        .sclk(dut.u_tile``c.sclk), \
        .rst_n(dut.u_tile``c.rst_n), \
        .sample(dut.u_tile``c.sample), \
        .coef_we(dut.u_tile``c.coef_we), \
        .coef_addr(dut.u_tile``c.coef_addr), \
        .coef_data(dut.u_tile``c.coef_data), \
        .coef_swap(dut.u_tile``c.coef_swap), \
        .element_en(model_en[c]), \
        .lsb(model_lsb[c]) \
    );

    `TILE_MODEL(0)
    `TILE_MODEL(1)
    `TILE_MODEL(2)
    `TILE_MODEL(3)
    `TILE_MODEL(4)
    `TILE_MODEL(5)
    `TILE_MODEL(6)
    `TILE_MODEL(7)

    always @(posedge sample_clk)
        for (int c = 0; c < 8; c++)
            model_dac[c] <= {model_lsb[c], model_en[c]};

    // checks
    int errors = 0;
    string phase = "start";

    task automatic fail(input string text);
        errors++;
        if (errors <= 30)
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

    // Every top output and every flop of the top must be known at each sampled edge. With the rail
    // off the DAC pins and the tile scan outputs must read 0 as well, except that a scan shift moves
    // the DAC registers. In test_mode the tile chains reach scan_out whenever good is high, so
    // between power-up and the first reset edge of the tiles their scan outputs are left out.
    bit watching = 0;
    bit shifting = 0;
    bit comparing = 0;
    int compared = 0;
    int rail_off_edges = 0;
    int uncleared_edges = 0;

    task automatic check_outputs();
        expect_known("pmic_dem_en", pmic_dem_en);
        expect_known("pready", pready);
        expect_known("pslverr", pslverr);
        expect_known("irq", irq);
        expect_known("prdata", prdata);
        expect_known("top scan_out", scan_out[17:16]);
        if (test_mode === 1'b1 && rail_on && !tiles_cleared)
            uncleared_edges++;
        else
            expect_known("tile scan_out", scan_out[15:0]);
        for (int c = 0; c < 8; c++) begin
            expect_known($sformatf("dac_en_ch%0d", c), dac_en[c]);
            expect_known($sformatf("dac_lsb_ch%0d", c), dac_lsb[c]);
        end
        if (u_flops.unknown() != 0)
            fail($sformatf("%0d flops unknown, %s first", u_flops.unknown(), u_flops.first_unknown()));
        if (!rail_on) begin
            expect_value("tile scan_out", scan_out[15:0], 0);
            if (!shifting)
                for (int c = 0; c < 8; c++)
                    expect_value($sformatf("DAC pins of channel %0d", c), {dac_lsb[c], dac_en[c]}, 0);
        end
    endtask

    always @(negedge sample_clk)
        if (watching) begin
            check_outputs();
            if (!rail_on)
                rail_off_edges++;
        end

    always @(negedge bus_clk)
        if (watching && test_mode !== 1'b1)
            check_outputs();

    always @(negedge sample_clk)
        if (comparing) begin
            compared++;
            for (int c = 0; c < 8; c++)
                if ({dac_lsb[c], dac_en[c]} !== model_dac[c])
                    fail($sformatf("channel %0d DAC pins %h %b, model %h %b", c, dac_lsb[c], dac_en[c],
                                   model_dac[c][26:15], model_dac[c][14:0]));
        end

    // samples change at each falling edge
    always @(negedge sample_clk)
        if (srst_n === 1'b1)
            for (int c = 0; c < 8; c++)
                sample[c] = $urandom;

    // APB
    task automatic apb(input bit write, input [11:0] addr, input [31:0] data, output [31:0] read,
                       input bit error = 1'b0, input string miss = "");
        @(posedge bus_clk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = addr;
        pwdata = data;
        pstrb = 4'hf;
        @(posedge bus_clk);
        #1;
        penable = 1'b1;
        do
            @(negedge bus_clk);
        while (pready !== 1'b1);
        read = prdata;
        expect_known($sformatf("prdata of 0x%03x", addr), prdata);
        if (pslverr !== error)
            fail(miss != "" ? miss : $sformatf("pslverr of 0x%03x is %b, expected %b", addr, pslverr, error));
        @(posedge bus_clk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
    endtask

    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [3:0] OFF_WAIT = 4'd0;
    localparam logic [3:0] PMIC_ON = 4'd2;

    logic [31:0] read;

    function automatic logic [11:0] coef(input int channel, input int word);
        return 12'h100 + 12'(channel * 'h40) + 12'(word * 4);
    endfunction

    // A new bank and seed for every channel. The store must hold exactly TAPS taps, so the word
    // after the last tap is unmapped.
    task automatic write_banks();
        logic [31:0] tap;
        for (int c = 0; c < 8; c++) begin
            for (int a = 0; a < TAPS; a++)
                apb(1'b1, coef(c, a), $urandom & 32'hfff, read);
            apb(1'b1, coef(c, 15), $urandom & 32'hffff, read);
        end
        tap = $urandom & 32'hfff;
        apb(1'b1, coef(7, TAPS - 1), tap, read, 1'b0,
            $sformatf("COEF word %0d is unmapped, so the netlist holds fewer than %0d taps", TAPS - 1, TAPS));
        apb(1'b0, coef(7, TAPS - 1), 0, read);
        expect_value($sformatf("COEF 7,%0d", TAPS - 1), read, tap);
        if (TAPS < 15)
            apb(1'b0, coef(7, TAPS), 0, read, 1'b1,
                $sformatf("COEF word %0d is mapped, so the netlist holds more than %0d taps", TAPS, TAPS));
    endtask

    task automatic wait_status(input int bit_low, input int bit_high, input logic [31:0] want, input real limit_ns);
        fork : poll
            begin
                do begin
                    repeat (4) @(posedge bus_clk);
                    apb(1'b0, STATUS, 0, read);
                end while ((read >> bit_low) % (1 << (bit_high - bit_low + 1)) != want);
            end
            begin
                #(limit_ns);
                fail($sformatf("STATUS[%0d:%0d] not %0d after %0.0f ns (0x%08x)", bit_high, bit_low, want,
                               limit_ns, read));
            end
        join_any
        disable poll;
    endtask

    // Power-up and reload, then the DAC pins against the models
    task automatic power_up(input string name);
        phase = name;
        apb(1'b1, CTRL, 32'h1, read);
        if (test_mode === 1'b1) begin
            wait_status(0, 3, PMIC_ON, 40000);
            tester_enable = 1'b1;
        end
        wait_status(4, 4, 1, 40000);
        if (!rail_on)
            fail("tiles on with the rail off");
        repeat (4) @(posedge sample_clk);
        compared = 0;
        comparing = 1;
        repeat (COMPARE_EDGES) @(posedge sample_clk);
        comparing = 0;
        $display("%s: DAC pins equal to the models at %0d edges", name, compared);
    endtask

    // Power-down by POWER_REQ, then the rail stays off for a while
    task automatic power_down(input string name, input int off_edges);
        int start;
        phase = name;
        apb(1'b1, CTRL, 32'h0, read);
        wait_status(0, 3, OFF_WAIT, 2000);
        if (test_mode === 1'b1)
            tester_enable = 1'b0;
        wait (!rail_on);
        start = rail_off_edges;
        repeat (off_edges) @(posedge sample_clk);
        expect_value("pmic_dem_en with the rail off", pmic_dem_en, test_mode === 1'b1);
        $display("%s: rail off for %0d checked edges", name, rail_off_edges - start);
    endtask

    // A PMIC failure with the tiles running: good falls at once and the rail goes RAIL_WARNING
    // later, so the clamps must close in time.
    task automatic pmic_failure(input string name);
        int start;
        int edges = 0;
        bit zero;
        phase = name;
        @(posedge sample_clk);
        #(sclk_period * 0.3);
        pmic_fault = 1'b1;
        do begin
            @(posedge sample_clk);
            edges++;
            @(negedge sample_clk);
            zero = 1;
            for (int c = 0; c < 8; c++)
                if ({dac_lsb[c], dac_en[c]} !== 27'h0)
                    zero = 0;
        end while (!zero && edges < 20);
        if (!zero)
            fail("DAC pins not 0 twenty edges after the fall of good");
        $display("%s: DAC pins 0 after edge %0d from the fall of good, the rail drops %0.1f ns after it", name,
                 edges, RAIL_WARNING);
        wait (!rail_on);
        start = rail_off_edges;
        repeat (200) @(posedge sample_clk);
        expect_value("pmic_dem_en after the failure", pmic_dem_en, 0);
        apb(1'b1, CTRL, 32'h0, read);
        pmic_fault = 1'b0;
        $display("%s: rail off for %0d checked edges", name, rail_off_edges - start);
    endtask

    task automatic drive_idle();
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 18'h0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'h0;
        pwdata = 32'h0;
        pstrb = 4'h0;
        srst_n = 1'b0;
        presetn = 1'b0;
        for (int c = 0; c < 8; c++)
            sample[c] = 16'h0;
    endtask

    task automatic run_func();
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
        repeat (2) @(posedge pclk);
        phase = "func, store writes";
        watching = 1;

        write_banks();
        power_up("func, first power-up");
        power_down("func, power-down", 2500);
        phase = "func, store writes while off";
        write_banks();
        power_up("func, power-up and reload");
        pmic_failure("func, PMIC failure");
        write_banks();
        power_up("func, power-up after the failure");
    endtask

    task automatic test_reset();
        srst_n = 1'b0;
        presetn = 1'b0;
        repeat (4) @(posedge tclk);
        @(negedge tclk);
        srst_n = 1'b1;
        presetn = 1'b1;
        repeat (2) @(posedge tclk);
    endtask

    task automatic run_test_mode();
        test_mode = 1'b1;
        tclk_run = 1;
        test_reset();
        phase = "test_mode, store writes";
        watching = 1;

        write_banks();
        power_up("test_mode, first power-up");
        power_down("test_mode, power-down", 200);

        // With the rail off the scan chains shift. That leaves the top in no state at all, so both
        // resets follow.
        phase = "test_mode, scan shift with the rail off";
        shifting = 1;
        for (int cycle = 0; cycle < 400; cycle++) begin
            @(negedge tclk);
            scan_en = (cycle % 100) < 96;
            scan_in = $urandom;
        end
        @(negedge tclk);
        scan_en = 1'b0;
        phase = "test_mode, resets after the shift";
        test_reset();
        shifting = 0;

        phase = "test_mode, store writes while off";
        write_banks();
        power_up("test_mode, power-up and reload");
    endtask

    // watchdog
    initial begin
        #400000;
        $display("ERROR watchdog at %0t ps in %s", $realtime, phase);
        $display("BENCH FAIL");
        $finish;
    end

    string test = "func";

    initial begin
        void'($value$plusargs("period_ns=%f", sclk_period));
        void'($value$plusargs("test=%s", test));
        drive_idle();
        #2;
        $display("netlist with %0d taps, %0d flops in the top", TAPS, u_flops.COUNT);

        case (test)
            "func": run_func();
            "test_mode": run_test_mode();
            default: fail($sformatf("no test %s", test));
        endcase

        watching = 0;
        if (rail_off_edges == 0)
            fail("the rail was never seen off");
        $display("%s: %0d errors, %0d edges checked with the rail off", test, errors, rail_off_edges);
        if (uncleared_edges > 0)
            $display("%s: tile scan outputs left out at %0d checks, powered before their first reset edge",
                     test, uncleared_edges);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
