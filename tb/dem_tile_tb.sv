// Self-checking testbench of dem_tile against its reference model
module dem_tile_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int TAPS = 10;
    localparam int ELEMENTS = 15;
    localparam int LATENCY = 4;
    localparam int WATCHDOG_CYCLES = 20000;
    localparam logic [15:0] SEED_DEFAULT = 16'hACE1;
    localparam logic [3:0] SEED_ADDR = 4'd15;
    localparam logic [15:0] SAMPLE_MIN = 16'h8000;
    localparam logic [15:0] SAMPLE_MAX = 16'h7FFF;

    // Run selection
    string test = "random";
    int    seed = 1;

    // Clock
    real  period_ns = 1.176;
    logic sclk = 1'b0;

    // Tile inputs
    logic        rst_n = 1'b0;
    logic [15:0] sample = '0;
    logic        coef_we = 1'b0;
    logic [3:0]  coef_addr = '0;
    logic [15:0] coef_data = '0;
    logic        coef_swap = 1'b0;

    // Tile and model outputs
    wire [14:0] element_en;
    wire [11:0] lsb;
    wire [1:0]  scan_out;
    wire [14:0] model_element_en;
    wire [11:0] model_lsb;

    dem_tile dut (
        .sclk       (sclk),
        .rst_n      (rst_n),
        .sample     (sample),
        .coef_we    (coef_we),
        .coef_addr  (coef_addr),
        .coef_data  (coef_data),
        .coef_swap  (coef_swap),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (2'b00),
        .scan_out   (scan_out),
        .element_en (element_en),
        .lsb        (lsb)
    );

    dem_tile_model model (
        .sclk       (sclk),
        .rst_n      (rst_n),
        .sample     (sample),
        .coef_we    (coef_we),
        .coef_addr  (coef_addr),
        .coef_data  (coef_data),
        .coef_swap  (coef_swap),
        .element_en (model_element_en),
        .lsb        (model_lsb)
    );

    // Verdict
    logic failed = 1'b0;
    int   edge_count = 0;

    task automatic fail(input string message);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL test=%s edge %0d: %s", test, edge_count, message);
            $finish;
        end
    endtask

    function automatic logic [15:0] lfsr_next(input logic [15:0] s);
        return {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]};
    endfunction

    function automatic logic [14:0] rotated_thermometer(input logic [3:0] k, input logic [15:0] state);
        int rotation;
        logic [14:0] result;
        rotation = (state[3:0] < 4'd15) ? int'(state[3:0]) : 0;
        result = '0;
        for (int p = 0; p < int'(k); p++) begin
            result[(rotation + p) % ELEMENTS] = 1'b1;
        end
        return result;
    endfunction

    // Expected timing, kept apart from the model
    // Each entry is one sample on its way from the capturing edge to the outputs. When the active
    // bank is all zero every cost ties, so the enables must be a thermometer code rotated by the
    // LFSR, which checks the seed, the LFSR and the swap timing without the model.
    typedef struct packed {
        logic        valid;
        logic [3:0]  k;
        logic [11:0] lsb;
        logic        zero_bank;
        logic [15:0] lfsr;
    } expect_t;

    expect_t     expect_pipe [LATENCY];
    logic        reset_seen = 1'b0;
    logic        bench_running;
    logic [11:0] bench_shadow [TAPS];
    logic [15:0] bench_seed;
    logic        bench_active_zero;
    logic [15:0] bench_lfsr;

    function automatic logic shadow_is_zero();
        for (int j = 0; j < TAPS; j++) begin
            if (bench_shadow[j] != '0) return 1'b0;
        end
        return 1'b1;
    endfunction

    always @(posedge sclk) begin
        edge_count <= edge_count + 1;
        if (!rst_n) begin
            reset_seen <= 1'b1;
            bench_running <= 1'b0;
            for (int j = 0; j < TAPS; j++) begin
                bench_shadow[j] <= '0;
            end
            bench_seed <= SEED_DEFAULT;
            bench_active_zero <= 1'b1;
            bench_lfsr <= SEED_DEFAULT;
            for (int stage = 0; stage < LATENCY; stage++) begin
                expect_pipe[stage] <= '0;
            end
        end else begin
            if (coef_we && int'(coef_addr) < TAPS) begin
                bench_shadow[coef_addr] <= coef_data[11:0];
            end
            if (coef_we && coef_addr == SEED_ADDR) begin
                bench_seed <= coef_data;
            end

            if (coef_swap) begin
                bench_active_zero <= shadow_is_zero();
                bench_lfsr <= (bench_seed == 16'd0) ? SEED_DEFAULT : bench_seed;
                bench_running <= 1'b1;
            end else if (bench_running) begin
                bench_lfsr <= lfsr_next(bench_lfsr);
            end

            if (bench_running) begin
                expect_pipe[0] <= '{1'b1, sample[15:12] ^ 4'b1000, sample[11:0], bench_active_zero, bench_lfsr};
            end else begin
                expect_pipe[0] <= '0;
            end
            for (int stage = 1; stage < LATENCY; stage++) begin
                expect_pipe[stage] <= expect_pipe[stage - 1];
            end
        end
    end

    // Output checks, half a cycle after each edge
    logic    window_open = 1'b0;
    int      window_cycles = 0;
    int      window_outputs = 0;
    int      decisions_checked = 0;
    logic    latency_armed = 1'b0;
    int      pulse_edge = 0;
    int      latency_measured = 0;
    expect_t expected;

    always @(negedge sclk) begin
        if (reset_seen && !failed) begin
            expected = expect_pipe[LATENCY - 1];

            if ($isunknown({element_en, lsb})) begin
                fail($sformatf("unknown output element_en=%b lsb=%h", element_en, lsb));
            end
            if (element_en !== model_element_en || lsb !== model_lsb) begin
                fail($sformatf("dut element_en=%h lsb=%h, model element_en=%h lsb=%h",
                               element_en, lsb, model_element_en, model_lsb));
            end

            assert ($countones(element_en) == int'(expected.k))
            else fail($sformatf("%0d elements on, k=%0d (element_en=%h)",
                                $countones(element_en), expected.k, element_en));
            assert (lsb == expected.lsb)
            else fail($sformatf("lsb=%h, expected %h from the sample of the same k", lsb, expected.lsb));
            assert ($countones(model_element_en) == int'(expected.k) && model_lsb == expected.lsb)
            else fail("model breaks the count or the LSB alignment");

            if (expected.valid && expected.zero_bank) begin
                assert (element_en == rotated_thermometer(expected.k, expected.lfsr))
                else fail($sformatf("all costs tie, element_en=%h, expected %h (LFSR %h)",
                                    element_en, rotated_thermometer(expected.k, expected.lfsr), expected.lfsr));
            end

            if (expected.valid) begin
                decisions_checked++;
            end
            if (window_open) begin
                window_cycles++;
                if (expected.valid && element_en === model_element_en && lsb === model_lsb) begin
                    window_outputs++;
                end
            end

            if (latency_armed && element_en != '0) begin
                latency_measured = edge_count - pulse_edge + 1;
                latency_armed = 1'b0;
            end
        end
    end

    // Stimulus tasks
    // A step sets the inputs a quarter period after a rising edge, for the next one, and the caller
    // may override any of them right after. Driving away from the falling edge lets a register
    // on the wrong edge take a different value, where a falling-edge driver would race with it.
    typedef enum {TRAFFIC_RANDOM, TRAFFIC_CARRIERS} traffic_t;

    traffic_t traffic = TRAFFIC_RANDOM;

    // Workload carriers, in cycles per sample
    // Four carriers of 8191 peak at 32764 at most, so the sum is full scale and never overflows.
    localparam real PI = 3.14159265358979;
    localparam real CARRIER_AMPLITUDE = 8191.0;

    real carrier_frequency [4] = '{0.0517, 0.0831, 0.1163, 0.1479};
    real carrier_phase [4] = '{0.0, 1.3, 2.9, 4.4};
    int  carrier_index = 0;

    function automatic logic [15:0] carrier_sample(input int n);
        real sum;
        sum = 0.0;
        for (int c = 0; c < 4; c++) begin
            sum += CARRIER_AMPLITUDE * $sin(2.0 * PI * carrier_frequency[c] * n + carrier_phase[c]);
        end
        return 16'($rtoi(sum >= 0.0 ? sum + 0.5 : sum - 0.5));
    endfunction

    task automatic step_with(input logic [15:0] value);
        @(posedge sclk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        sample = value;
        coef_we = 1'b0;
        coef_addr = 4'($urandom);
        coef_data = 16'($urandom);
        coef_swap = 1'b0;
    endtask

    task automatic step();
        if (traffic == TRAFFIC_CARRIERS) begin
            step_with(carrier_sample(carrier_index));
            carrier_index++;
        end else begin
            step_with(16'($urandom));
        end
    endtask

    task automatic run(input int cycles);
        repeat (cycles) step();
    endtask

    task automatic write_word(input logic [3:0] addr, input logic [15:0] data);
        step();
        coef_we = 1'b1;
        coef_addr = addr;
        coef_data = data;
    endtask

    task automatic swap();
        step();
        coef_swap = 1'b1;
    endtask

    task automatic reset(input int edges);
        repeat (edges) begin
            step();
            rst_n = 1'b0;
            coef_we = 1'($urandom);
            coef_swap = 1'($urandom);
        end
    endtask

    // Banks
    typedef logic [11:0] bank_t [TAPS];

    bank_t bank;

    task automatic random_bank(input int magnitude);
        for (int j = 0; j < TAPS; j++) begin
            if (magnitude >= 2048) begin
                bank[j] = 12'($urandom);
            end else begin
                bank[j] = 12'(int'($urandom_range(2 * magnitude, 0)) - magnitude);
            end
        end
    endtask

    task automatic equal_bank(input int value);
        for (int j = 0; j < TAPS; j++) begin
            bank[j] = 12'(value);
        end
    endtask

    // Each tap is written with random upper bits, which the tile must ignore.
    task automatic load_bank(input logic [15:0] lfsr_seed);
        for (int j = 0; j < TAPS; j++) begin
            write_word(4'(j), {4'($urandom), bank[j]});
        end
        write_word(SEED_ADDR, lfsr_seed);
    endtask

    task automatic write_unused_addresses();
        for (int addr = TAPS; addr < 15; addr++) begin
            write_word(4'(addr), 16'($urandom));
        end
    endtask

    // Notch taps
    // Each carrier adds a cosine of its own frequency, h_j = sum over the carriers of
    // cos(2 pi f j), scaled so that the largest tap is 2047. The cost filter then has a high gain
    // near every carrier, and taking the lowest cost keeps the usage error low there. The first
    // TAPS terms of 1/A(z), with A's zeros at the carriers, miss two of the carriers at L = 10.
    task automatic notch_bank();
        real total [TAPS];
        real largest;
        largest = 0.0;
        for (int j = 0; j < TAPS; j++) begin
            total[j] = 0.0;
            for (int c = 0; c < 4; c++) begin
                total[j] += $cos(2.0 * PI * carrier_frequency[c] * real'(j + 1));
            end
            if (total[j] > largest) largest = total[j];
            if (-total[j] > largest) largest = -total[j];
        end

        for (int j = 0; j < TAPS; j++) begin
            real scaled;
            scaled = total[j] * 2047.0 / largest;
            bank[j] = 12'($rtoi(scaled >= 0.0 ? scaled + 0.5 : scaled - 0.5));
        end
    endtask

    // Runs

    task automatic run_workload();
        string taps_text;
        notch_bank();
        taps_text = "";
        for (int j = 0; j < TAPS; j++) begin
            taps_text = {taps_text, $sformatf(" %0d", $signed(bank[j]))};
        end
        $display("notch taps:%s", taps_text);
        traffic = TRAFFIC_CARRIERS;
        load_bank(16'h5A3C);
        swap();
        run(400);

        window_open = 1'b1;
        run(3000);
        window_open = 1'b0;
        run(20);

        $display("FIGURE samples_per_cycle %0.3f", real'(window_outputs) / real'(window_cycles));
        assert (window_outputs == window_cycles)
        else fail($sformatf("%0d outputs in %0d cycles", window_outputs, window_cycles));
    endtask

    task automatic run_random();
        for (int episode = 0; episode < 8; episode++) begin
            random_bank(episode % 2 == 0 ? 2048 : 3);
            load_bank(episode % 4 == 3 ? 16'h0000 : 16'($urandom));
            write_unused_addresses();
            swap();
            run($urandom_range(300, 100));
        end
    endtask

    task automatic run_extremes();
        random_bank(2048);
        load_bank(16'($urandom));
        swap();
        run(20);

        // k = 0 and k = 15
        repeat (100) step_with(SAMPLE_MIN | 16'($urandom_range(4095, 0)));
        repeat (100) step_with(SAMPLE_MAX & ~16'($urandom_range(4095, 0)));
        for (int i = 0; i < 100; i++) begin
            step_with(i % 2 == 0 ? SAMPLE_MIN : SAMPLE_MAX);
        end
        repeat (200) begin
            logic [3:0] k;
            k = 4'($urandom_range(3, 0));
            k = (k == 0) ? 4'd0 : (k == 1) ? 4'd1 : (k == 2) ? 4'd14 : 4'd15;
            step_with({~k[3], k[2:0], 12'($urandom)});
        end

        // Ramps
        for (int i = 0; i < 400; i++) begin
            step_with(SAMPLE_MIN + 16'(173 * i));
        end
        for (int i = 0; i < 400; i++) begin
            step_with(SAMPLE_MAX - 16'(4173 * i));
        end

        // Steps
        repeat (30) step_with(SAMPLE_MIN);
        repeat (30) step_with(SAMPLE_MAX);
        repeat (30) step_with(SAMPLE_MIN);
        repeat (30) step_with(16'h0000);
        repeat (30) step_with(16'hFFFF);

        // Latency of a lone full-scale sample after a k = 0 stretch
        repeat (20) step_with(SAMPLE_MIN);
        step_with(SAMPLE_MAX);
        pulse_edge = edge_count + 1;
        latency_armed = 1'b1;
        repeat (20) step_with(SAMPLE_MIN);
        $display("FIGURE latency_cycles %0d", latency_measured);
        assert (latency_measured == LATENCY)
        else fail($sformatf("latency %0d cycles, expected %0d", latency_measured, LATENCY));

        // Same extremes where many costs tie
        random_bank(1);
        load_bank(16'($urandom));
        swap();
        for (int i = 0; i < 200; i++) begin
            step_with((i / 7) % 2 == 0 ? SAMPLE_MIN : SAMPLE_MAX);
        end
        run(100);
    endtask

    task automatic run_swap();
        random_bank(2048);
        load_bank(16'($urandom));
        swap();
        run(100);

        // Swaps during traffic, with a decision on every cycle
        window_open = 1'b1;
        repeat (8) begin
            random_bank($urandom_range(1, 0) == 1 ? 2048 : 4);
            load_bank(16'($urandom));
            run($urandom_range(60, 0));
            swap();
            run($urandom_range(120, 10));
        end
        window_open = 1'b0;
        assert (window_outputs == window_cycles)
        else fail($sformatf("%0d decisions in %0d cycles around swaps", window_outputs, window_cycles));

        // Swaps one, two and three edges apart
        for (int gap = 1; gap <= 3; gap++) begin
            random_bank(2048);
            load_bank(16'($urandom));
            swap();
            repeat (gap - 1) step();
            write_word(4'($urandom_range(TAPS - 1, 0)), 16'($urandom));
            coef_swap = 1'b1;
            run(60);
            swap();
            run(60);
        end

        // A write on the edge of a swap stays in the shadow bank
        equal_bank(0);
        load_bank(16'h1D2B);
        swap();
        run(30);
        for (int j = 0; j < TAPS; j++) begin
            write_word(4'(j), 16'd1000 + 16'(j));
            coef_swap = 1'b1;
            run(25);
            write_word(4'(j), 16'h0000);
        end
        write_word(SEED_ADDR, 16'h7E57);
        coef_swap = 1'b1;
        run(60);
        write_word(4'd0, 16'd1000);
        swap();
        run(60);

        // Seed zero through stretches of ties
        equal_bank(0);
        load_bank(16'h0000);
        swap();
        run(200);
        equal_bank(3);
        load_bank(16'h0000);
        swap();
        run(300);
        equal_bank(-5);
        load_bank(16'h0000);
        swap();
        run(300);

        // Walking-one seeds over a tied bank
        // Each one-hot seed must run as written, which the rotated thermometer code shows from
        // the first decision after the swap.
        equal_bank(0);
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            load_bank(16'h1 << bit_index);
            swap();
            run(40);
        end
    endtask

    task automatic run_reset();
        // Reset in traffic, then a write and a swap on the first edge after it
        random_bank(2048);
        load_bank(16'($urandom));
        swap();
        run(150);
        step();
        rst_n = 1'b0;
        coef_we = 1'b1;
        coef_addr = SEED_ADDR;
        coef_data = 16'h1234;
        write_word(4'd0, 16'h0321);
        coef_swap = 1'b1;
        run(100);
        swap();
        run(100);

        // Reset with a tap written during it, a bank written while idle
        random_bank(2048);
        load_bank(16'($urandom));
        swap();
        run(120);
        step();
        rst_n = 1'b0;
        coef_we = 1'b1;
        coef_addr = 4'd1;
        coef_data = 16'h07FF;
        run(3);
        random_bank(2048);
        for (int j = 0; j < TAPS; j++) begin
            if (j != 1) write_word(4'(j), {4'h0, bank[j]});
        end
        write_word(SEED_ADDR, 16'($urandom));
        swap();
        run(150);

        // A swap during reset is ignored
        step();
        rst_n = 1'b0;
        coef_swap = 1'b1;
        run(40);
        swap();
        run(60);

        // Resets followed at once by a short load of the oldest taps, to expose history that the
        // reset left behind before idle cycles shift it out. All other costs tie then, so a large
        // positive tap moves such an element to the back, which shows at k = 14, and a negative
        // one moves it to the front, which shows at k = 1.
        for (int episode = 0; episode < 10; episode++) begin
            int   writes;
            logic positive;
            writes = episode / 2 + 1;
            positive = (episode % 2 == 0);
            random_bank(2048);
            load_bank(16'($urandom));
            swap();
            run(30);
            reset(1);
            for (int j = TAPS - 1; j > TAPS - 1 - writes; j--) begin
                write_word(4'(j), 16'(positive ? 1500 + $urandom_range(500, 0) : -1500 - int'($urandom_range(500, 0))));
            end
            swap();
            repeat (12) step_with((positive ? 16'h6000 : 16'h9000) | 16'($urandom_range(4095, 0)));
            run(20);
        end

        // Resets of one to three edges at random points, some just after a swap
        repeat (8) begin
            random_bank($urandom_range(1, 0) == 1 ? 2048 : 3);
            load_bank(16'($urandom));
            swap();
            run($urandom_range(1, 0) == 1 ? $urandom_range(3, 0) : $urandom_range(90, 10));
            reset($urandom_range(3, 1));
            run($urandom_range(4, 0));
            random_bank(2048);
            load_bank(16'($urandom));
            swap();
            run($urandom_range(80, 20));
        end
    endtask

    task automatic run_idle();
        // Full-scale traffic and writes while idle, outputs low
        repeat (5) begin
            run(30);
            write_unused_addresses();
        end
        equal_bank(0);
        load_bank(16'h3C5A);
        run(40);
        swap();
        run(150);

        // Idle again at k = 15, then the bank written while idle
        reset(1);
        repeat (120) step_with(SAMPLE_MAX);
        random_bank(2048);
        load_bank(16'($urandom));
        repeat (40) step_with(SAMPLE_MAX);
        swap();
        run(150);

        // Several swaps after a long idle stretch
        reset(2);
        run(200);
        random_bank(3);
        load_bank(16'($urandom));
        swap();
        run(100);
        random_bank(2048);
        load_bank(16'($urandom));
        swap();
        run(100);
    endtask

    // Clock and watchdog
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        fork
            forever #(period_ns / 2.0) sclk = ~sclk;
            begin
                #(period_ns * WATCHDOG_CYCLES);
                fail("watchdog");
            end
        join_none
    end

    // Main
    initial begin
        void'($value$plusargs("test=%s", test));
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        // Reset from an unknown state, with writes and swaps that must be ignored
        reset(3);

        case (test)
            "workload": run_workload();
            "random":   run_random();
            "extremes": run_extremes();
            "swap":     run_swap();
            "reset":    run_reset();
            "idle":     run_idle();
            default:    fail($sformatf("unknown test %s", test));
        endcase

        run(LATENCY + 2);
        if (decisions_checked == 0) begin
            fail("no decision was checked");
        end
        if (!failed) begin
            $display("decisions checked %0d in %0d edges", decisions_checked, edge_count);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
