// dem_mute alone around an sclk reset: the copy stays all muted until it has fetched the register
// as it stands after the reset, and never takes a value from before it
module mute_fetch_tb;

    timeunit 1ns;
    timeprecision 1ps;

    real         sclk_period = 1.176;
    logic        pclk = 1'b0;
    logic        sclk = 1'b0;
    logic        pclk_rst = 1'b1;
    logic        sclk_rst = 1'b1;
    logic        write = 1'b0;
    logic [7:0]  write_data = 8'h00;
    wire  [7:0]  chan_mute;
    wire  [7:0]  mute;
    int          errors = 0;

    dem_mute dut (
        .pclk(pclk),
        .pclk_rst(pclk_rst),
        .write(write),
        .write_data(write_data),
        .chan_mute(chan_mute),
        .sclk(sclk),
        .sclk_rst(sclk_rst),
        .mute(mute)
    );

    always #5 pclk = ~pclk;
    always #(sclk_period / 2) sclk = ~sclk;

    task automatic fail(input string text);
        $display("ERROR %0t: %s", $time, text);
        errors++;
    endtask

    task automatic write_register(input logic [7:0] value);
        @(negedge pclk);
        write = 1'b1;
        write_data = value;
        @(negedge pclk);
        write = 1'b0;
    endtask

    // Waits until the copy shows the value, allowing the specification's bound of 8 pclk and 13
    // sclk periods, and fails on any value on the way other than the previous one
    task automatic expect_copy(input logic [7:0] previous, input logic [7:0] value, input string when);
        realtime start = $realtime;
        while (mute !== value) begin
            if (mute !== previous) begin
                fail($sformatf("%s: the copy took %h, expected %h until %h", when, mute, previous, value));
                return;
            end
            if ($realtime - start > 80.0 + 13 * sclk_period) begin
                fail($sformatf("%s: the copy reads %h, not %h, after the bound", when, mute, value));
                return;
            end
            @(posedge sclk);
            #0.01;
        end
        $display("%s: the copy holds %h after %.3f ns", when, value, $realtime - start);
    endtask

    initial begin
        void'($value$plusargs("period_ns=%f", sclk_period));

        // both resets
        repeat (4) @(posedge pclk);
        pclk_rst = 1'b0;
        @(posedge sclk);
        sclk_rst = 1'b0;
        if (mute !== 8'hff) fail($sformatf("after both resets the copy reads %h, expected ff", mute));
        expect_copy(8'hff, 8'h00, "after both resets");
        write_register(8'h5a);
        expect_copy(8'h00, 8'h5a, "after a write");

        // sclk reset, with a write while it is held, at several phases against pclk
        for (int phase = 0; phase < 8; phase++) begin
            logic [7:0] value = 8'h11 * (phase + 1) ^ 8'h80;
            #(phase * 1.25);
            @(posedge sclk);
            sclk_rst = 1'b1;
            repeat (2) @(posedge sclk);
            #0.01;
            if (mute !== 8'hff) fail($sformatf("in the sclk reset the copy reads %h, expected ff", mute));
            write_register(value);
            repeat (4) @(posedge sclk);
            sclk_rst = 1'b0;
            expect_copy(8'hff, value, $sformatf("sclk reset %0d", phase));
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #20us;
        $display("ERROR watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
