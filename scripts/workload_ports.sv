// Port trace of the tile bench's workload test, which the router's power pricing replays
module workload_ports;
    dem_tile_tb bench ();

    string path;

    initial begin
        if (!$value$plusargs("ports_vcd=%s", path))
            $fatal(1, "workload_ports: no +ports_vcd=FILE");
        $dumpfile(path);
        $dumpvars(0, bench.dut.sclk, bench.dut.rst_n, bench.dut.sample, bench.dut.coef_we,
                  bench.dut.coef_addr, bench.dut.coef_data, bench.dut.coef_swap, bench.dut.test_mode,
                  bench.dut.scan_en, bench.dut.scan_in, bench.dut.scan_out, bench.dut.element_en,
                  bench.dut.lsb);
    end
endmodule
