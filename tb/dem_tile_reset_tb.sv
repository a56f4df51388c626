// Four-state reset bench of dem_tile: one reset edge from unknown state clears every output.
`timescale 1ns/1ps

`ifndef DEM_TAPS
`define DEM_TAPS 10
`endif

module dem_tile_reset_tb;

    localparam int TAPS = `DEM_TAPS;

    real sclk_period = 1.176;

    // Every input starts unknown, and sclk is stopped.
    logic        sclk = 1'b0;
    logic        rst_n;
    logic [15:0] sample;
    logic        coef_we;
    logic [3:0]  coef_addr;
    logic [15:0] coef_data;
    logic        coef_swap;
    logic        test_mode;
    logic        scan_en;
    logic [1:0]  scan_in;

    wire [1:0]  scan_out;
    wire [14:0] element_en;
    wire [11:0] lsb;
    wire [14:0] model_en;
    wire [11:0] model_lsb;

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

    dem_tile_model #(
        .TAPS(TAPS)
    ) u_model (
        .sclk(sclk),
        .rst_n(rst_n),
        .sample(sample),
        .coef_we(coef_we),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_swap(coef_swap),
        .element_en(model_en),
        .lsb(model_lsb)
    );

    // checks
    int errors = 0;
    string phase = "start";

    task automatic fail(input string text);
        errors++;
        if (errors <= 20)
            $display("ERROR %0t ps, %s: %s", $realtime, phase, text);
    endtask

    bit watching = 0;
    bit idle = 0;
    bit comparing = 0;
    int compared = 0;

    always @(negedge sclk)
        if (watching) begin
            if ($isunknown({scan_out, element_en, lsb}))
                fail($sformatf("outputs unknown: scan_out %b, element_en %b, lsb %b", scan_out, element_en, lsb));
            if (idle && {element_en, lsb} !== 27'h0)
                fail($sformatf("idle tile drives element_en %b, lsb %h", element_en, lsb));
            if (comparing) begin
                compared++;
                if ({element_en, lsb} !== {model_en, model_lsb})
                    fail($sformatf("element_en %b lsb %h, model %b %h", element_en, lsb, model_en, model_lsb));
            end
        end

    task automatic clock_edge();
        #(sclk_period / 2.0) sclk = 1'b1;
        #(sclk_period / 2.0) sclk = 1'b0;
    endtask

    task automatic write_word(input [3:0] addr, input [15:0] data);
        coef_we = 1'b1;
        coef_addr = addr;
        coef_data = data;
        clock_edge();
        coef_we = 1'b0;
    endtask

    initial begin
        void'($value$plusargs("period_ns=%f", sclk_period));
        #2;
        // One reset edge with the load port and the samples unknown; only scan_en must be low.
        phase = "reset edge";
        rst_n = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        #2;
        if (!$isunknown({element_en, lsb}))
            fail("outputs already known before the reset edge, so the check proves nothing");
        watching = 1;
        clock_edge();
        if ({element_en, lsb} !== 27'h0)
            fail($sformatf("element_en %b, lsb %h after the reset edge", element_en, lsb));
        $display("after one reset edge: element_en %b, lsb %h, scan_out %b", element_en, lsb, scan_out);

        phase = "idle after reset";
        rst_n = 1'b1;
        coef_we = 1'b0;
        coef_swap = 1'b0;
        coef_addr = 4'h0;
        coef_data = 16'h0;
        scan_in = 2'b00;
        idle = 1;
        repeat (20) begin
            sample = $urandom;
            clock_edge();
        end
        idle = 0;

        // Words past the last tap must be ignored, so a netlist with another filter length fails
        // the comparison.
        phase = "load and run";
        for (int a = TAPS; a < 15; a++)
            write_word(4'(a), $urandom & 16'h0fff);
        for (int a = 0; a < TAPS; a++)
            write_word(4'(a), $urandom & 16'h0fff);
        write_word(4'd15, $urandom);
        coef_swap = 1'b1;
        clock_edge();
        coef_swap = 1'b0;
        comparing = 1;
        repeat (300) begin
            sample = $urandom;
            clock_edge();
        end
        comparing = 0;
        watching = 0;

        $display("%0d edges compared with the model, %0d errors", compared, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
