`timescale 1ns / 1ps

// Sequencer counts of the design under test, which a speed grade's design description sets
`ifndef BENCH_OFF_CYCLES
`define BENCH_OFF_CYCLES 2048
`endif
`ifndef BENCH_SETTLE_CYCLES
`define BENCH_SETTLE_CYCLES 512
`endif

// Self-checking testbench of dem_top against eight tile models
module dem_top_tb;

    // Filter length of the tiles. The bench also reads it from the register map and fails
    // the run when the two differ, because the models and the store copy hold this many taps.
    localparam int MAX_TAPS = 10;
    localparam int CHANNELS = 8;
    localparam int LOG = 256;
    localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;


    // Sequencer state codes
    localparam logic [3:0] ST_OFF_WAIT = 4'd0;
    localparam logic [3:0] ST_OFF = 4'd1;
    localparam logic [3:0] ST_PMIC_ON = 4'd2;
    localparam logic [3:0] ST_SETTLE = 4'd3;
    localparam logic [3:0] ST_TILE_RESET = 4'd4;
    localparam logic [3:0] ST_LOAD = 4'd5;
    localparam logic [3:0] ST_LOAD_HOLD = 4'd6;
    localparam logic [3:0] ST_LATENCY = 4'd7;
    localparam logic [3:0] ST_ON = 4'd8;
    localparam logic [3:0] ST_POWER_DOWN = 4'd9;

    // Sequencer counts and reset lengths
    localparam int OFF_CYCLES = `BENCH_OFF_CYCLES;
    localparam int SETTLE_CYCLES = `BENCH_SETTLE_CYCLES;
    localparam int TILE_RESET_CYCLES = 16;
    localparam int LATENCY_CYCLES = 8;
    localparam int SRST_MINIMUM = 4;
    // Internal reset released at edge 2, OFF_WAIT for OFF_CYCLES, one cycle of OFF, one of
    // PMIC_ON before its output register
    localparam int SRST_TO_ENABLE = 2 + OFF_CYCLES + 2;
    localparam int PRESET_MINIMUM = 4;
    localparam int TOP_LATENCY = 6;

    // Pins are low by the fifth edge after good falls: four edges to the clamp enable and one
    // for the DAC register.
    localparam int CLAMP_EDGES = 5;

    // Register map
    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] IRQ_STATUS = 12'h008;
    localparam logic [11:0] IRQ_ENABLE = 12'h00C;
    localparam logic [11:0] LOAD = 12'h010;
    localparam logic [11:0] ABANDONED = 12'h014;

    localparam logic [4:0] IRQ_PMIC_FAIL = 5'h01;
    localparam logic [4:0] IRQ_LOAD_ABANDONED = 5'h02;
    localparam logic [4:0] IRQ_POWER_UP_DONE = 5'h04;
    localparam logic [4:0] IRQ_POWER_DOWN_DONE = 5'h08;
    localparam logic [4:0] IRQ_LOAD_DONE = 5'h10;

    localparam logic [15:0] SEED_DEFAULT = 16'hACE1;

    // Swap search and model alignment
    localparam int PROBES = 8;
    localparam int PROBE_SPACING = MAX_TAPS + 3;
    localparam int SWAP_SEARCH = 4096;

    // Candidate models for swaps under traffic
    localparam int CLONE_SETS = 2;
    localparam int CANDIDATES = 10;
    localparam int REPLAY = 96;

    // Loop bounds held in variables keep the simulator from unrolling every loop of the runs.
    int channels = CHANNELS;
    int taps = MAX_TAPS;
    int probes = PROBES;
    int candidates = CANDIDATES;
    int clone_sets = CLONE_SETS;
    int zero = 0;

    function automatic logic [11:0] coef_offset(input int channel, input int word);
        return 12'h100 + 12'(channel * 'h40) + 12'(word * 4);
    endfunction

    // Clocks
    real sclk_period = 1.176;
    logic sclk = 1'b0;
    logic pclk = 1'b0;
    logic tclk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", sclk_period));
        forever #(sclk_period / 2.0) sclk = ~sclk;
    end

    initial begin
        #3.3;
        forever #5.0 pclk = ~pclk;
    end

    initial begin
        #1.9;
        forever #5.0 tclk = ~tclk;
    end

    // Device under test
    logic        srst_n = 1'b0;
    logic        presetn = 1'b0;
    logic [15:0] sample [CHANNELS];
    wire  [14:0] dac_en [CHANNELS];
    wire  [11:0] dac_lsb [CHANNELS];
    logic [11:0] paddr = 12'h0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [31:0] pwdata = 32'h0;
    logic [3:0]  pstrb = 4'h0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire         irq;
    wire         pmic_dem_en;
    wire         pmic_dem_good;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [17:0] scan_in = 18'h0;
    wire  [17:0] scan_out;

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

    // Board PMIC
    logic pmic_fault = 1'b0;
    int   pmic_rise_ns = 250;
    int   pmic_fall_ns = 300;

    dem_top_pmic u_pmic (
        .enable(pmic_dem_en),
        .fault(pmic_fault),
        .rise_ns(pmic_rise_ns),
        .fall_ns(pmic_fall_ns),
        .good(pmic_dem_good)
    );

    // Results
    int     errors = 0;
    string  test_name = "workload";
    longint checked_samples = 0;
    longint steady_samples = 0;
    longint steady_from = NEVER;
    longint steady_to = NEVER;

    bit finishing = 1'b0;

    task automatic finish_bench();
        if (finishing) begin
            return;
        end
        finishing = 1'b1;
        $display("%0d samples compared with the models, %0d errors", checked_samples, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Every edge index in a message counts rising edges of sclk from time 0.
    longint edge_index = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 40) begin
            $display("ERROR %0t edge %0d: %s", $time, edge_index, what);
        end
        if (errors >= 200 && !finishing) begin
            finish_bench();
        end
    endtask

    task automatic note(input string what);
        $display("%0t edge %0d: %s", $time, edge_index, what);
    endtask

    // LFSR of the tie-break
    function automatic logic [15:0] lfsr_next(input logic [15:0] state);
        return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    endfunction

    function automatic logic [15:0] lfsr_advance(input logic [15:0] state, input longint steps);
        logic [15:0] value = state;
        for (longint i = 0; i < steps; i++) begin
            value = lfsr_next(value);
        end
        return value;
    endfunction

    function automatic int rotation(input logic [15:0] state);
        return (state[3:0] < 4'd15) ? int'(state[3:0]) : 0;
    endfunction

    function automatic logic [15:0] seed_fix(input logic [15:0] seed);
        return (seed == 16'h0) ? SEED_DEFAULT : seed;
    endfunction

    // Element pattern of k elements from rotation r with all costs equal
    function automatic logic [14:0] rotated_run(input int k, input int r);
        logic [14:0] pattern = '0;
        for (int i = 0; i < k; i++) begin
            pattern[(r + i) % 15] = 1'b1;
        end
        return pattern;
    endfunction

    // Coefficient store as the bench wrote it, and the bank each tile was given
    logic [11:0] store_tap [CHANNELS][MAX_TAPS];
    logic [15:0] store_seed [CHANNELS];
    logic [11:0] bank_tap [CHANNELS][MAX_TAPS];
    logic [15:0] bank_seed [CHANNELS];
    logic [11:0] watch_tap [CHANNELS][MAX_TAPS];
    logic [15:0] watch_seed [CHANNELS];

    task automatic store_reset_copy();
        for (int c = 0; c < channels; c++) begin
            for (int a = 0; a < MAX_TAPS + zero; a++) begin
                store_tap[c][a] = 12'h0;
            end
            store_seed[c] = SEED_DEFAULT;
        end
    endtask

    task automatic bank_from_store();
        for (int c = 0; c < channels; c++) begin
            for (int a = 0; a < taps; a++) begin
                bank_tap[c][a] = store_tap[c][a];
            end
            bank_seed[c] = store_seed[c];
        end
    endtask

    // Four carriers and the notch taps for them
    real carrier_frequency [2][4] = '{'{0.061, 0.113, 0.167, 0.229}, '{0.087, 0.139, 0.191, 0.263}};
    real carrier_phase [CHANNELS][4];
    int  carrier_band [CHANNELS];
    localparam real CARRIER_AMPLITUDE = 8180.0;
    localparam real PI = 3.14159265358979;

    function automatic logic [15:0] carrier_sample(input int channel, input longint index);
        real x = 0.0;
        for (int m = 0; m < 4 + zero; m++) begin
            x += CARRIER_AMPLITUDE * $cos(2.0 * PI * carrier_frequency[carrier_band[channel]][m] * real'(index)
                                          + carrier_phase[channel][m]);
        end
        return 16'($rtoi(x >= 0.0 ? x + 0.5 : x - 0.5));
    endfunction

    // Tap j of a band is the sum over its carriers of cos(2 pi f j), scaled so that the largest of
    // the bank's taps is 2047, the same rule as the tile bench's notch bank.
    function automatic logic [11:0] notch_tap(input int band, input int tap);
        real total;
        real largest = 0.0;
        real value = 0.0;
        for (int j = 1; j <= taps; j++) begin
            total = 0.0;
            for (int m = 0; m < 4 + zero; m++) begin
                total += $cos(2.0 * PI * carrier_frequency[band][m] * real'(j));
            end
            if (total > largest) begin
                largest = total;
            end
            if (-total > largest) begin
                largest = -total;
            end
            if (j == tap) begin
                value = total;
            end
        end
        value = value * 2047.0 / largest;
        return 12'($rtoi(value >= 0.0 ? value + 0.5 : value - 0.5));
    endfunction

    // Sample sources
    typedef enum logic [1:0] {
        SOURCE_QUIET,
        SOURCE_RANDOM,
        SOURCE_WORKLOAD
    } source_e;

    source_e     source [CHANNELS];
    longint      traffic_from [CHANNELS];
    longint      probe_base [CHANNELS];
    int          probe_rotation [CHANNELS][PROBES];
    bit          probe_seen [CHANNELS][PROBES];
    longint      marker_index = NEVER;
    int          random_style [CHANNELS];
    bit          plain_random [CHANNELS];

    function automatic logic [11:0] marker_value(input int channel);
        return 12'hA5A ^ 12'(channel * 'h111);
    endfunction

    function automatic int probe_code(input int channel, input int p);
        return 1 + (p * 5 + channel * 3) % 14;
    endfunction

    // Quiet samples have k = 15, so every element is on, the usage error is zero and the
    // history stays as after reset. Probes between them show the tie-break rotation.
    function automatic logic [15:0] quiet_sample(input int channel, input longint index);
        logic [11:0] low = 12'($urandom);
        longint offset = index - probe_base[channel];
        if (index == marker_index) begin
            return {4'h7, marker_value(channel)};
        end
        if (index == marker_index + 1) begin
            return {4'h7, ~marker_value(channel)};
        end
        if (offset >= 0 && offset % PROBE_SPACING == 0 && offset / PROBE_SPACING < PROBES) begin
            return {4'(probe_code(channel, int'(offset / PROBE_SPACING))) ^ 4'h8, low};
        end
        return {4'h7, low};
    endfunction

    function automatic logic [15:0] random_sample(input int channel, input longint index);
        logic [15:0] value = 16'($urandom);
        if (index % 64 == 0) begin
            random_style[channel] = plain_random[channel] ? 0 : $urandom_range(0, 3);
        end
        case (random_style[channel])
            1: return {value[15], {3{value[15]}}, value[11:0]} ^ 16'h0800;
            2: return (value[0] ? 16'h7fff : 16'h8000) ^ {4'h0, value[12:1]};
            default: return value;
        endcase
    endfunction

    function automatic logic [15:0] next_sample(input int channel, input longint index);
        if (index < traffic_from[channel]) begin
            return quiet_sample(channel, index);
        end
        case (source[channel])
            SOURCE_RANDOM: return random_sample(channel, index);
            SOURCE_WORKLOAD: return carrier_sample(channel, index);
            default: return quiet_sample(channel, index);
        endcase
    endfunction

    // Tile models, fed through a copy of the input register
    logic        model_rst_n [CHANNELS];
    logic [15:0] model_sample [CHANNELS];
    logic        model_we [CHANNELS];
    logic [3:0]  model_addr [CHANNELS];
    logic [15:0] model_data [CHANNELS];
    logic        model_swap [CHANNELS];
    wire  [14:0] model_en [CHANNELS];
    wire  [11:0] model_lsb [CHANNELS];
    logic [26:0] model_prev [CHANNELS];
    bit          model_run [CHANNELS];
    bit          model_active [CHANNELS];
    wire         model_clk [CHANNELS];

    for (genvar c = 0; c < CHANNELS; c++) begin : g_model
        assign model_clk[c] = sclk & model_run[c];
        dem_tile_model #(
            .TAPS(MAX_TAPS)
        ) u_model (
            .sclk(model_clk[c]),
            .rst_n(model_rst_n[c]),
            .sample(model_sample[c]),
            .coef_we(model_we[c]),
            .coef_addr(model_addr[c]),
            .coef_data(model_data[c]),
            .coef_swap(model_swap[c]),
            .element_en(model_en[c]),
            .lsb(model_lsb[c])
        );
    end

    typedef struct {
        int          channel;
        longint      at_edge;
        bit          reset;
        bit          write;
        logic [3:0]  addr;
        logic [15:0] data;
        bit          swap;
    } model_command_t;

    model_command_t model_queue [$];

    task automatic model_command(input int channel, input longint at_edge, input bit reset, input bit write,
                                 input logic [3:0] addr, input logic [15:0] data, input bit swap);
        model_command_t command;
        if (at_edge <= edge_index + 1) begin
            fail("bench: model command scheduled too late");
        end
        command.channel = channel;
        command.at_edge = at_edge;
        command.reset = reset;
        command.write = write;
        command.addr = addr;
        command.data = data;
        command.swap = swap;
        model_queue.push_back(command);
    endtask

    // Candidate models replay one channel's model inputs REPLAY edges late. Each may take the
    // swap at a different edge, so the swap edge of a load under traffic is found afterwards.
    typedef struct packed {
        logic        run;
        logic        rst_n;
        logic [15:0] sample;
        logic        we;
        logic [3:0]  addr;
        logic [15:0] data;
        logic        swap;
    } replay_t;

    int          clone_channel [CLONE_SETS];
    bit          clone_run [CLONE_SETS];
    replay_t     replay_log [CLONE_SETS][LOG];
    logic        clone_rst_n [CLONE_SETS];
    logic [15:0] clone_sample [CLONE_SETS];
    logic        clone_we [CLONE_SETS];
    logic [3:0]  clone_addr [CLONE_SETS];
    logic [15:0] clone_data [CLONE_SETS];
    logic        clone_swap [CLONE_SETS][CANDIDATES];
    wire  [14:0] clone_en [CLONE_SETS][CANDIDATES];
    wire  [11:0] clone_lsb [CLONE_SETS][CANDIDATES];
    longint      clone_swap_at [CLONE_SETS][CANDIDATES];
    bit          clone_alive [CLONE_SETS][CANDIDATES];
    bit          clone_armed [CLONE_SETS];
    bit          clone_closed [CLONE_SETS];
    longint      clone_check_from [CLONE_SETS];
    logic [20:0] clone_inject [CLONE_SETS][$];
    wire         clone_clk [CLONE_SETS];
    bit          clone_clock_on [CLONE_SETS];

    for (genvar s = 0; s < CLONE_SETS; s++) begin : g_clone_set
        assign clone_clk[s] = sclk & clone_clock_on[s];
        for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
            dem_tile_model #(
                .TAPS(MAX_TAPS)
            ) u_candidate (
                .sclk(clone_clk[s]),
                .rst_n(clone_rst_n[s]),
                .sample(clone_sample[s]),
                .coef_we(clone_we[s]),
                .coef_addr(clone_addr[s]),
                .coef_data(clone_data[s]),
                .coef_swap(clone_swap[s][k]),
                .element_en(clone_en[s][k]),
                .lsb(clone_lsb[s][k])
            );
        end
    end

    // Checking modes of a channel's DAC pins
    typedef enum logic [2:0] {
        CHECK_NONE,
        CHECK_ZERO,
        CHECK_OPENING,
        CHECK_QUIET,
        CHECK_MODEL,
        CHECK_CLOSING,
        CHECK_WATCH,
        CHECK_CLONE
    } check_e;

    check_e      check_mode [CHANNELS];
    longint      model_from [CHANNELS];
    longint      open_edge [CHANNELS];
    longint      close_edge [CHANNELS];
    longint      change_edge [CHANNELS];
    int          watch_set [CHANNELS];
    logic [26:0] pins_log [CHANNELS][LOG];
    logic [15:0] sample_log [CHANNELS][LOG];
    longint      marker_seen [CHANNELS];

    function automatic int slot(input longint index);
        return int'(index % LOG);
    endfunction

    // Drive side, rising edges
    always @(posedge sclk) begin
        edge_index = edge_index + 1;

        for (int c = 0; c < channels; c++) begin
            sample_log[c][slot(edge_index)] = sample[c];
        end

        for (int s = 0; s < clone_sets; s++) begin
            if (clone_run[s]) begin
                replay_t entry;
                int      c;
                c = clone_channel[s];
                entry.run = model_run[c];
                entry.rst_n = model_rst_n[c];
                entry.sample = model_sample[c];
                entry.we = model_we[c];
                entry.addr = model_addr[c];
                entry.data = model_data[c];
                entry.swap = model_swap[c];
                replay_log[s][slot(edge_index)] = entry;
            end
        end
    end

    // Model inputs change on the falling edge, for the same reason as the candidates' below.
    // A model is clocked only while it runs or has commands waiting.
    task automatic drive_models();
        model_command_t kept [$];
        bit             waiting [CHANNELS];
        for (int c = 0; c < channels; c++) begin
            model_sample[c] = sample_log[c][slot(edge_index)];
            model_rst_n[c] = 1'b1;
            model_we[c] = 1'b0;
            model_swap[c] = 1'b0;
            waiting[c] = 1'b0;
        end
        foreach (model_queue[i]) begin
            int c = model_queue[i].channel;
            if (model_queue[i].at_edge == edge_index + 1) begin
                if (model_queue[i].reset) begin
                    model_rst_n[c] = 1'b0;
                    model_active[c] = 1'b0;
                end
                if (model_queue[i].write) begin
                    model_we[c] = 1'b1;
                    model_addr[c] = model_queue[i].addr;
                    model_data[c] = model_queue[i].data;
                end
                if (model_queue[i].swap) begin
                    model_swap[c] = 1'b1;
                    model_active[c] = 1'b1;
                end
                waiting[c] = 1'b1;
            end else if (model_queue[i].at_edge > edge_index + 1) begin
                kept.push_back(model_queue[i]);
                waiting[c] = 1'b1;
            end
        end
        model_queue = kept;
        for (int c = 0; c < channels; c++) begin
            model_run[c] = waiting[c] || model_active[c];
        end
    endtask

    // Candidate inputs change on the falling edge, because their gated clock rises a step
    // after sclk and would otherwise take the new values.
    task automatic drive_candidates(input int s);
        replay_t entry;
        longint  replay_edge;
        if (!clone_run[s]) begin
            clone_clock_on[s] = 1'b0;
            return;
        end
        replay_edge = edge_index + 1 - REPLAY;
        if (replay_edge < 1) begin
            entry = '0;
            entry.run = 1'b1;
        end else begin
            entry = replay_log[s][slot(replay_edge)];
        end
        clone_clock_on[s] = entry.run || clone_inject[s].size() > 0;
        clone_rst_n[s] = entry.rst_n;
        clone_sample[s] = entry.sample;
        if (clone_inject[s].size() > 0) begin
            logic [20:0] word = clone_inject[s].pop_front();
            if (entry.we) begin
                fail("bench: candidate bank write meets a replayed write");
            end
            clone_we[s] = 1'b1;
            clone_addr[s] = word[19:16];
            clone_data[s] = word[15:0];
        end else begin
            clone_we[s] = entry.we;
            clone_addr[s] = entry.addr;
            clone_data[s] = entry.data;
        end
        for (int k = 0; k < candidates; k++) begin
            clone_swap[s][k] = entry.swap || (clone_swap_at[s][k] == replay_edge);
        end
    endtask

    // Samples compared with a model, in all and in the steady window of the workload
    task automatic count_checked(input longint at_edge);
        checked_samples++;
        if (at_edge >= steady_from && at_edge < steady_to) begin
            steady_samples++;
        end
    endtask

    // Expected pins for a quiet sample or a probe
    task automatic check_quiet(input int c, input longint index, input logic [26:0] pins);
        logic [15:0] value = sample_log[c][slot(index)];
        logic [3:0]  k = value[15:12] ^ 4'h8;
        longint      offset = index - probe_base[c];
        if (pins[11:0] !== value[11:0]) begin
            fail($sformatf("ch%0d sample %0d: lsb %h, expected %h", c, index, pins[11:0], value[11:0]));
            return;
        end
        if (k == 4'd15) begin
            if (pins[26:12] !== 15'h7fff) begin
                fail($sformatf("ch%0d sample %0d: enables %h with k = 15", c, index, pins[26:12]));
            end
            return;
        end
        if (k == 4'd0) begin
            if (pins[26:12] !== 15'h0) begin
                fail($sformatf("ch%0d sample %0d: enables %h with k = 0", c, index, pins[26:12]));
            end
            return;
        end
        for (int r = 0; r < 15 + zero; r++) begin
            if (pins[26:12] === rotated_run(int'(k), r)) begin
                if (offset >= 0 && offset % PROBE_SPACING == 0 && offset / PROBE_SPACING < PROBES) begin
                    probe_rotation[c][offset / PROBE_SPACING] = r;
                    probe_seen[c][offset / PROBE_SPACING] = 1'b1;
                end
                return;
            end
        end
        fail($sformatf("ch%0d probe sample %0d, k = %0d: enables %h are no rotated run", c, index, k, pins[26:12]));
    endtask

    function automatic logic [26:0] expected_pins(input int c, input longint index);
        if (index >= model_from[c]) begin
            return model_prev[c];
        end
        return 27'bx;
    endfunction

    task automatic arm_candidates(input int s, input longint first_changed_sample);
        for (int k = 0; k < candidates; k++) begin
            clone_swap_at[s][k] = first_changed_sample - k;
            clone_alive[s][k] = 1'b1;
        end
        clone_check_from[s] = first_changed_sample - CANDIDATES + TOP_LATENCY - 1;
        clone_closed[s] = 1'b0;
        clone_armed[s] = 1'b1;
    endtask

    task automatic check_channel(input int c);
        longint      index = edge_index - (TOP_LATENCY - 1);
        logic [26:0] pins = {dac_en[c], dac_lsb[c]};
        logic [26:0] expected;

        pins_log[c][slot(edge_index)] = pins;

        if (marker_index != NEVER && marker_seen[c] == NEVER
                && pins_log[c][slot(edge_index - 1)][11:0] === marker_value(c)
                && pins[11:0] === ~marker_value(c)) begin
            marker_seen[c] = edge_index - 1;
        end

        case (check_mode[c])
            CHECK_ZERO: begin
                if (pins !== 27'h0) begin
                    fail($sformatf("ch%0d pins %h while clamped", c, pins));
                end
            end
            CHECK_OPENING: begin
                if (pins !== 27'h0) begin
                    open_edge[c] = edge_index;
                    check_mode[c] = CHECK_QUIET;
                    check_quiet(c, index, pins);
                end
            end
            CHECK_QUIET: begin
                check_quiet(c, index, pins);
            end
            CHECK_MODEL: begin
                if (index < model_from[c]) begin
                    check_quiet(c, index, pins);
                end else if (pins !== model_prev[c]) begin
                    fail($sformatf("ch%0d sample %0d: pins %h, model %h", c, index, pins, model_prev[c]));
                end else begin
                    count_checked(edge_index);
                end
            end
            CHECK_CLOSING: begin
                expected = expected_pins(c, index);
                if (pins === 27'h0 && (index < model_from[c] || expected !== 27'h0)) begin
                    close_edge[c] = edge_index;
                    check_mode[c] = CHECK_ZERO;
                end else if (index < model_from[c]) begin
                    check_quiet(c, index, pins);
                end else if (pins !== expected) begin
                    fail($sformatf("ch%0d sample %0d while closing: pins %h, model %h", c, index, pins, expected));
                end
            end
            CHECK_WATCH: begin
                expected = expected_pins(c, index);
                if (index < model_from[c]) begin
                    check_quiet(c, index, pins);
                end else if (pins === expected) begin
                    count_checked(edge_index);
                end else if (pins === 27'h0) begin
                    close_edge[c] = edge_index;
                    check_mode[c] = CHECK_ZERO;
                end else if (pins[11:0] === expected[11:0]) begin
                    // The LSBs do not depend on the bank, so a change of enables alone marks the
                    // first decision of the new bank.
                    change_edge[c] = edge_index;
                    check_mode[c] = CHECK_CLONE;
                    arm_candidates(watch_set[c], index);
                end else begin
                    fail($sformatf("ch%0d sample %0d: pins %h, model %h", c, index, pins, expected));
                end
            end
            default: begin
            end
        endcase
    endtask

    task automatic check_candidates(input int s);
        longint      pins_edge = edge_index - REPLAY + 1;
        int          c = clone_channel[s];
        logic [26:0] pins;
        logic [26:0] expected;
        bit          any = 1'b0;

        if (!clone_run[s] || !clone_armed[s] || pins_edge < clone_check_from[s]) begin
            return;
        end
        pins = pins_log[c][slot(pins_edge)];
        if (clone_closed[s]) begin
            if (pins !== 27'h0) begin
                fail($sformatf("ch%0d pins %h after its clamps closed", c, pins));
            end
            return;
        end
        if (pins === 27'h0 && {clone_en[s][0], clone_lsb[s][0]} !== 27'h0) begin
            clone_closed[s] = 1'b1;
            return;
        end
        for (int k = 0; k < candidates; k++) begin
            expected = {clone_en[s][k], clone_lsb[s][k]};
            if (clone_alive[s][k]) begin
                if (expected !== pins) begin
                    clone_alive[s][k] = 1'b0;
                end else begin
                    any = 1'b1;
                end
            end
        end
        if (!any) begin
            fail($sformatf("ch%0d pins %h at edge %0d match no candidate swap edge", c, pins, pins_edge));
            clone_armed[s] = 1'b0;
        end else begin
            count_checked(pins_edge);
        end
    endtask

    // Check side, falling edges
    always @(negedge sclk) begin
        for (int c = 0; c < channels; c++) begin
            check_channel(c);
        end
        for (int s = 0; s < clone_sets; s++) begin
            check_candidates(s);
            drive_candidates(s);
        end
        for (int c = 0; c < channels; c++) begin
            model_prev[c] = {model_en[c], model_lsb[c]};
            sample[c] = next_sample(c, edge_index + 1);
        end
        drive_models();
    end

    // PMIC enable rules: never while in reset, and never before good has been seen low and the
    // whole off time counted since the enable fell or the reset ended.
    longint enable_low_since = 0;
    int     good_low_edges = 0;
    logic   enable_before = 1'b0;
    bit     enable_rules = 1'b1;

    always @(negedge sclk) begin
        if (pmic_dem_good === 1'b0) begin
            good_low_edges++;
        end else begin
            good_low_edges = 0;
        end
        if (!test_mode && enable_rules) begin
            if (srst_n === 1'b0) begin
                enable_low_since = edge_index;
                if (pmic_dem_en !== 1'b0) begin
                    fail("pmic_dem_en high during the sclk reset");
                end
            end else if (pmic_dem_en === 1'b1 && enable_before === 1'b0) begin
                if (edge_index - enable_low_since < OFF_CYCLES) begin
                    fail($sformatf("pmic_dem_en rose %0d edges after it fell, before the off time",
                                   edge_index - enable_low_since));
                end
                if (good_low_edges < 3) begin
                    fail("pmic_dem_en rose before pmic_dem_good was seen low");
                end
            end else if (pmic_dem_en === 1'b0 && enable_before === 1'b1) begin
                enable_low_since = edge_index;
            end else if (pmic_dem_en !== 1'b0 && pmic_dem_en !== 1'b1) begin
                fail("pmic_dem_en unknown");
            end
        end
        enable_before = pmic_dem_en;
    end

    // Waiting on sclk
    task automatic wait_edges(input int count);
        repeat (count) @(negedge sclk);
    endtask

    task automatic wait_edge(input longint target);
        while (edge_index < target) begin
            @(negedge sclk);
        end
    endtask

    // APB master
    int apb_wait_limit = 400;

    // One process makes every transfer, so the transfer is built once and not at each call.
    logic        apb_request = 1'b0;
    logic        apb_is_write;
    logic [11:0] apb_addr;
    logic [31:0] apb_data;
    logic [3:0]  apb_strobe;
    logic [31:0] apb_rdata;
    logic        apb_error;
    int          apb_waits;

    // Inputs change and PREADY is read in mid-cycle, clear of the rising edge that the
    // DUT's muxed clock takes a step later.
    initial begin
        forever begin
            wait (apb_request === 1'b1);
            @(negedge pclk);
            psel = 1'b1;
            penable = 1'b0;
            pwrite = apb_is_write;
            paddr = apb_addr;
            pwdata = apb_is_write ? apb_data : 32'h0;
            pstrb = apb_is_write ? apb_strobe : 4'h0;
            @(negedge pclk);
            penable = 1'b1;
            apb_waits = 0;
            #1;
            while (pready !== 1'b1) begin
                apb_waits++;
                if (apb_waits > apb_wait_limit) begin
                    fail($sformatf("APB %s of %h never completes", apb_is_write ? "write" : "read", apb_addr));
                    break;
                end
                @(negedge pclk);
                #1;
            end
            apb_rdata = prdata;
            apb_error = pslverr;
            if (pslverr !== 1'b0 && pslverr !== 1'b1) begin
                fail($sformatf("PSLVERR unknown at %h", apb_addr));
            end
            @(posedge pclk);
            #1;
            psel = 1'b0;
            penable = 1'b0;
            apb_request = 1'b0;
        end
    end

    task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [31:0] rdata, output logic error,
                                output int waits);
        wait (apb_request === 1'b0);
        apb_is_write = write;
        apb_addr = addr;
        apb_data = data;
        apb_strobe = strobe;
        apb_request = 1'b1;
        wait (apb_request === 1'b0);
        rdata = apb_rdata;
        error = apb_error;
        waits = apb_waits;
    endtask

    task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        logic        error;
        int          waits;
        apb_transfer(1'b1, addr, data, 4'hf, rdata, error, waits);
        if (error !== 1'b0) begin
            fail($sformatf("PSLVERR on write of %h", addr));
        end
    endtask

    task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
        logic error;
        int   waits;
        apb_transfer(1'b0, addr, 32'h0, 4'h0, data, error, waits);
        if (error !== 1'b0) begin
            fail($sformatf("PSLVERR on read of %h", addr));
        end
    endtask

    task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
        logic [31:0] data;
        apb_read(addr, data);
        if ((data & mask) !== (value & mask)) begin
            fail($sformatf("read %h gives %h, expected %h under mask %h", addr, data, value, mask));
        end
    endtask

    task automatic read_status(output logic [31:0] status);
        apb_read(STATUS, status);
    endtask

    // Poll STATUS until (STATUS & mask) == value, within a number of reads
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int reads, input string what);
        logic [31:0] status;
        for (int i = 0; i < reads; i++) begin
            read_status(status);
            if ((status & mask) === value) begin
                return;
            end
        end
        fail($sformatf("STATUS %h never shows %s", status, what));
    endtask

    task automatic wait_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                                 input int reads, input string what);
        logic [31:0] data;
        for (int i = 0; i < reads; i++) begin
            apb_read(addr, data);
            if ((data & mask) === value) begin
                return;
            end
        end
        fail($sformatf("register %h reads %h, never %s", addr, data, what));
    endtask

    task automatic store_write(input int channel, input int word, input logic [15:0] value);
        apb_write(coef_offset(channel, word), {16'h0, value});
        if (word == 15) begin
            store_seed[channel] = value;
        end else begin
            store_tap[channel][word] = value[11:0];
        end
    endtask

    // Odd channels get small taps, so that costs tie often and every tap bit shows
    task automatic program_random_bank(input int channel);
        for (int a = 0; a < taps; a++) begin
            if (channel % 2 == 1) begin
                store_write(channel, a, 16'($urandom_range(0, 15)) - 16'd8);
            end else begin
                store_write(channel, a, 16'($urandom_range(0, 4095)));
            end
        end
        store_write(channel, 15, 16'($urandom_range(1, 65535)));
    endtask

    task automatic program_notch_bank(input int channel, input int band);
        string taps_text = "";
        for (int a = 0; a < taps; a++) begin
            store_write(channel, a, {4'h0, notch_tap(band, a + 1)});
            taps_text = {taps_text, $sformatf(" %0d", $signed(notch_tap(band, a + 1)))};
        end
        note($sformatf("ch%0d notch taps of band %0d:%s", channel, band, taps_text));
        store_write(channel, 15, 16'h1000 + 16'(channel * 'h1357) + 16'(band * 'h0a0b));
    endtask

    // Resets
    task automatic release_resets(input int srst_cycles, input int preset_cycles);
        fork
            begin
                repeat (preset_cycles) @(posedge pclk);
                #1.1;
                presetn = 1'b1;
            end
            begin
                repeat (srst_cycles) @(posedge sclk);
                #0.2;
                srst_n = 1'b1;
            end
        join
        store_reset_copy();
        find_taps();
    endtask

    // The filter length shows as the first unmapped COEF word
    task automatic find_taps();
        logic [31:0] rdata;
        logic        error;
        int          waits;
        for (int a = 8; a < 15 + zero; a++) begin
            apb_transfer(1'b0, coef_offset(0, a), 32'h0, 4'h0, rdata, error, waits);
            if (error === 1'b1) begin
                taps = a;
                note($sformatf("filter length %0d", taps));
                if (taps != MAX_TAPS) begin
                    fail($sformatf("filter length %0d, the bench is built for %0d", taps, MAX_TAPS));
                end
                return;
            end
        end
        fail("no unmapped COEF word, so the filter length is unknown");
    endtask

    task automatic pulse_srst(input int cycles);
        #(sclk_period * 0.2);
        srst_n = 1'b0;
        repeat (cycles) @(posedge sclk);
        #(sclk_period / 4.0);
        srst_n = 1'b1;
    endtask

    task automatic pulse_presetn(input int cycles);
        presetn = 1'b0;
        repeat (cycles) @(posedge pclk);
        #1.3;
        presetn = 1'b1;
        store_reset_copy();
    endtask

    // With every channel clamped the models are held in reset, which also makes them cheap to
    // simulate through the off time.
    task automatic all_modes(input check_e mode);
        for (int c = 0; c < channels; c++) begin
            check_mode[c] = mode;
            if (mode == CHECK_ZERO) begin
                model_command(c, edge_index + 2, 1'b1, 1'b0, 4'h0, 16'h0, 1'b0);
            end
        end
    endtask

    task automatic go_quiet();
        for (int c = 0; c < channels; c++) begin
            traffic_from[c] = NEVER;
            probe_base[c] = NEVER;
            model_from[c] = NEVER;
        end
    endtask

    task automatic wait_all_open(input int limit, output bit opened);
        longint start = edge_index;
        opened = 1'b0;
        while (edge_index < start + limit) begin
            bit all = 1'b1;
            for (int c = 0; c < channels; c++) begin
                if (check_mode[c] == CHECK_OPENING) begin
                    all = 1'b0;
                end
            end
            if (all) begin
                opened = 1'b1;
                return;
            end
            @(negedge sclk);
        end
    endtask

    // Power-up with every channel quiet, then alignment of the models
    longint swap_edge [CHANNELS];
    longint last_open_edge = 0;

    task automatic power_up(input bit request);
        bit opened;
        for (int s = 0; s < clone_sets; s++) begin
            clone_armed[s] = 1'b0;
        end
        go_quiet();
        all_modes(CHECK_OPENING);
        bank_from_store();
        if (request) begin
            apb_write(CTRL, 32'h1);
        end
        wait_all_open(OFF_CYCLES + SETTLE_CYCLES + 4000 + 2 * (pmic_rise_ns + pmic_fall_ns), opened);
        if (!opened) begin
            fail("clamps never opened after power-up");
            return;
        end
        last_open_edge = open_edge[0];
        for (int c = 1; c < channels; c++) begin
            if (open_edge[c] != open_edge[0]) begin
                fail($sformatf("ch%0d opened at edge %0d, ch0 at %0d", c, open_edge[c], open_edge[0]));
            end
        end
        align_models();
    endtask

    // Find each tile's swap edge from the probes, then start its model with the LFSR state the
    // tile holds at the model's own swap edge.
    bit align_request = 1'b0;

    initial begin
        forever begin
            wait (align_request === 1'b1);
            align_once();
            align_request = 1'b0;
        end
    end

    task automatic align_models();
        wait (align_request === 1'b0);
        align_request = 1'b1;
        wait (align_request === 1'b0);
    endtask

    task automatic align_once();
        longint base = edge_index + 4;
        longint model_swap_edge;
        logic [15:0] sequence_state [SWAP_SEARCH + PROBES * PROBE_SPACING];

        for (int c = 0; c < channels; c++) begin
            for (int p = 0; p < probes; p++) begin
                probe_seen[c][p] = 1'b0;
            end
            probe_base[c] = base;
            if (check_mode[c] != CHECK_ZERO && check_mode[c] != CHECK_NONE) begin
                check_mode[c] = CHECK_QUIET;
            end
        end
        wait_edge(base + (PROBES - 1) * PROBE_SPACING + TOP_LATENCY + 1);
        model_swap_edge = edge_index + MAX_TAPS + 8;

        for (int c = 0; c < channels; c++) begin
            int     hits = 0;
            longint distance = 0;
            bit     complete = 1'b1;
            for (int p = 0; p < probes; p++) begin
                complete &= probe_seen[c][p];
            end
            if (!complete) begin
                fail($sformatf("ch%0d probes not seen", c));
                continue;
            end
            sequence_state[0] = seed_fix(bank_seed[c]);
            for (int i = 1; i < SWAP_SEARCH + PROBES * PROBE_SPACING; i++) begin
                sequence_state[i] = lfsr_next(sequence_state[i - 1]);
            end
            for (int d = 0; d < SWAP_SEARCH; d++) begin
                bit same = 1'b1;
                for (int p = 0; p < probes && same; p++) begin
                    same = (rotation(sequence_state[d + p * PROBE_SPACING]) == probe_rotation[c][p]);
                end
                if (same) begin
                    hits++;
                    distance = d;
                end
            end
            if (hits != 1) begin
                fail($sformatf("ch%0d tie-break rotations match %0d swap edges for seed %h", c, hits, bank_seed[c]));
                continue;
            end
            swap_edge[c] = base - distance;
            model_command(c, model_swap_edge - MAX_TAPS - 4, 1'b1, 1'b0, 4'h0, 16'h0, 1'b0);
            for (int a = 0; a < taps; a++) begin
                model_command(c, model_swap_edge - MAX_TAPS - 2 + a, 1'b0, 1'b1, 4'(a), {4'h0, bank_tap[c][a]}, 1'b0);
            end
            model_command(c, model_swap_edge - 1, 1'b0, 1'b1, 4'hf,
                          lfsr_advance(seed_fix(bank_seed[c]), model_swap_edge - swap_edge[c]), 1'b0);
            model_command(c, model_swap_edge, 1'b0, 1'b0, 4'h0, 16'h0, 1'b1);
            model_from[c] = model_swap_edge;
            traffic_from[c] = model_swap_edge;
            if (check_mode[c] == CHECK_QUIET) begin
                check_mode[c] = CHECK_MODEL;
            end
        end

        // Power-up loads run 0 to 7 in turn, each at least a full bank apart, and all before
        // the clamps open.
        for (int c = 1; c < channels; c++) begin
            if (swap_edge[c] < swap_edge[c - 1] + taps + 4) begin
                fail($sformatf("ch%0d swapped at edge %0d, ch%0d at %0d", c, swap_edge[c], c - 1, swap_edge[c - 1]));
            end
        end
        if (last_open_edge - (TOP_LATENCY - 1) < swap_edge[CHANNELS - 1] + LATENCY_CYCLES) begin
            fail($sformatf("clamps opened at edge %0d, %0d edges after the last swap", last_open_edge,
                           last_open_edge - swap_edge[CHANNELS - 1]));
        end
        note($sformatf("swap edges %0d %0d %0d %0d %0d %0d %0d %0d, clamps open at %0d", swap_edge[0], swap_edge[1],
                       swap_edge[2], swap_edge[3], swap_edge[4], swap_edge[5], swap_edge[6], swap_edge[7],
                       last_open_edge));
        wait_edge(model_swap_edge + TOP_LATENCY);
    endtask

    // Power-down by request, with every channel checked until its clamps close
    task automatic start_closing();
        for (int c = 0; c < channels; c++) begin
            if (check_mode[c] == CHECK_MODEL || check_mode[c] == CHECK_QUIET) begin
                check_mode[c] = CHECK_CLOSING;
                close_edge[c] = NEVER;
            end
        end
    endtask

    task automatic wait_all_closed(input int limit, input string what);
        longint start = edge_index;
        while (edge_index < start + limit) begin
            bit all = 1'b1;
            for (int c = 0; c < channels; c++) begin
                if (check_mode[c] != CHECK_ZERO && !(check_mode[c] == CHECK_CLONE && dac_en[c] === 15'h0
                                                      && dac_lsb[c] === 12'h0)) begin
                    all = 1'b0;
                end
            end
            if (all) begin
                return;
            end
            @(negedge sclk);
        end
        fail($sformatf("clamps not closed %0d edges after %s", limit, what));
        all_modes(CHECK_ZERO);
    endtask

    task automatic wait_enable(input logic level, input int limit, input string what);
        longint start = edge_index;
        while (pmic_dem_en !== level) begin
            if (edge_index > start + limit) begin
                fail($sformatf("pmic_dem_en not %b within %0d edges of %s", level, limit, what));
                return;
            end
            @(negedge sclk);
        end
    endtask

    task automatic power_down();
        start_closing();
        apb_write(CTRL, 32'h0);
        wait_all_closed(40, "POWER_REQ = 0");
        wait_enable(1'b0, TILE_RESET_CYCLES + 8, "the clamps closing");
        for (int c = 0; c < channels; c++) begin
            check_mode[c] = CHECK_ZERO;
        end
    endtask

    // Clear every IRQ_STATUS and ABANDONED bit
    task automatic clear_events();
        apb_write(IRQ_STATUS, 32'h1f);
        apb_write(ABANDONED, 32'hff);
    endtask

    // Events reach IRQ_STATUS up to 9 pclk cycles after they happen, so a few reads are allowed
    task automatic expect_events(input logic [4:0] bits, input string what);
        logic [31:0] data;
        for (int i = 0; i < 12 + zero; i++) begin
            apb_read(IRQ_STATUS, data);
            if ((data[4:0] & bits) === bits) begin
                return;
            end
        end
        fail($sformatf("IRQ_STATUS %h lacks %h after %s", data, bits, what));
    endtask

    // Common start: resets, store and power-up
    task automatic start_traffic(input source_e kind);
        for (int c = 0; c < channels; c++) begin
            source[c] = kind;
        end
    endtask

    task automatic bring_up(input int srst_cycles, input int preset_cycles, input bit notch);
        release_resets(srst_cycles, preset_cycles);
        all_modes(CHECK_ZERO);
        for (int c = 0; c < channels; c++) begin
            if (notch) begin
                program_notch_bank(c, carrier_band[c]);
            end else begin
                program_random_bank(c);
            end
        end
        power_up(1'b1);
    endtask

    // Loads under traffic, judged by the candidate models
    // Runs of k = 0 or 15 give the same decisions with either bank and would hide the swap,
    // so a watched channel gets plain random samples.
    task automatic watch_load(input int s, input int channel);
        bit same = 1'b1;
        for (int a = 0; a < taps; a++) begin
            same &= (store_tap[channel][a] == bank_tap[channel][a]);
        end
        if (same) begin
            fail("bench: a watched load must bring new taps");
        end
        for (int a = 0; a < taps; a++) begin
            watch_tap[channel][a] = store_tap[channel][a];
        end
        watch_seed[channel] = store_seed[channel];
        plain_random[channel] = 1'b1;
        random_style[channel] = 0;
        clone_channel[s] = channel;
        watch_set[channel] = s;
        change_edge[channel] = NEVER;
        clone_armed[s] = 1'b0;
        clone_closed[s] = 1'b0;
        for (int k = 0; k < candidates; k++) begin
            clone_swap_at[s][k] = NEVER;
        end
        for (int a = 0; a < taps; a++) begin
            clone_inject[s].push_back({1'b0, 4'(a), 4'h0, store_tap[channel][a]});
        end
        clone_inject[s].push_back({1'b0, 4'hf, store_seed[channel]});
        if (check_mode[channel] == CHECK_MODEL) begin
            check_mode[channel] = CHECK_WATCH;
        end
    endtask

    // Result of a watched load: 1 when the new bank was seen, with the swap edge found
    task automatic watch_result(input int s, input int channel, input int limit, output bit swapped,
                                output longint found_edge);
        longint start = edge_index;
        swapped = 1'b0;
        found_edge = NEVER;
        while (edge_index < start + limit && check_mode[channel] == CHECK_WATCH) begin
            @(negedge sclk);
        end
        if (check_mode[channel] != CHECK_CLONE) begin
            return;
        end
        wait_edge(change_edge[channel] + REPLAY + 40);
        swapped = 1'b1;
        for (int a = 0; a < taps; a++) begin
            bank_tap[channel][a] = watch_tap[channel][a];
        end
        bank_seed[channel] = watch_seed[channel];
        for (int k = candidates - 1; k >= 0; k--) begin
            if (clone_alive[s][k] && clone_armed[s]) begin
                found_edge = clone_swap_at[s][k];
            end
        end
        if (found_edge == NEVER && clone_armed[s]) begin
            fail($sformatf("ch%0d: no candidate swap edge survives", channel));
        end
    endtask

    // Runs
    task automatic run_workload();
        logic [31:0] status;
        bring_up(20, 8, 1'b1);
        start_traffic(SOURCE_WORKLOAD);
        wait_edges(200);
        steady_from = edge_index;
        steady_to = edge_index + 2000;
        $display("FIGURE workload_from_ns %0d", $time);
        wait_edge(steady_to);
        $display("FIGURE workload_to_ns %0d", $time);
        $display("FIGURE samples_per_cycle %0.2f", real'(steady_samples) / real'(steady_to - steady_from));
        read_status(status);
        if (status[4] !== 1'b1 || status[3:0] !== ST_ON || status[23:16] !== 8'hff) begin
            fail($sformatf("STATUS %h under the workload", status));
        end
    endtask

    task automatic run_powerup();
        logic [31:0] status;
        bit late;
        release_resets(20, 8);
        all_modes(CHECK_ZERO);
        apb_write(IRQ_ENABLE, 32'h1f);
        for (int c = 0; c < channels; c++) begin
            program_random_bank(c);
        end

        // One-hot seeds, so that every seed bit is seen, and seed 0 on one channel: read back
        // as 0, run as 16'hACE1
        for (int c = 0; c < channels; c++) begin
            store_write(c, 15, 16'h1 << c);
        end
        store_write(5, 15, 16'h0);
        apb_expect(coef_offset(5, 15), 32'hffffffff, 32'h0);
        wait_status(32'h0000_000f, {28'h0, ST_OFF}, 400, "OFF");
        expect_events(IRQ_POWER_DOWN_DONE, "the off time after reset");
        clear_events();
        start_traffic(SOURCE_RANDOM);
        power_up(1'b1);
        wait_edges(400);
        read_status(status);
        if (status[23:0] !== {8'hff, 8'h00, 1'b0, 1'b0, 1'b1, 1'b1, ST_ON}) begin
            fail($sformatf("STATUS %h when on", status));
        end
        expect_events(IRQ_POWER_UP_DONE | IRQ_LOAD_DONE, "power-up");
        if (irq !== 1'b1) begin
            fail("irq low with events enabled");
        end

        // Sleep, change two banks while the tiles are off, wake and reload
        clear_events();
        power_down();
        wait_status(32'h0000_00ff, {24'h0, 2'b00, 1'b0, 1'b0, ST_OFF}, 600, "OFF after sleep");
        expect_events(IRQ_POWER_DOWN_DONE, "sleep");
        program_random_bank(2);
        program_random_bank(6);
        for (int c = 0; c < channels; c++) begin
            store_write(c, 15, 16'h100 << c);
        end
        read_status(status);
        if (status[23:16] !== 8'h00) begin
            fail($sformatf("LOADED %h while off", status[23:16]));
        end

        // A step marker through every channel shows the latency
        go_quiet();
        all_modes(CHECK_OPENING);
        bank_from_store();
        apb_write(CTRL, 32'h1);
        begin
            bit opened;
            wait_all_open(OFF_CYCLES + SETTLE_CYCLES + 4000 + 2 * (pmic_rise_ns + pmic_fall_ns), opened);
            if (!opened) begin
                fail("clamps never opened after wake-up");
            end
        end
        last_open_edge = open_edge[0];
        for (int c = 0; c < channels; c++) begin
            marker_seen[c] = NEVER;
        end
        marker_index = edge_index + 3;
        wait_edges(20);
        late = 1'b0;
        for (int c = 0; c < channels; c++) begin
            if (marker_seen[c] - marker_index + 1 != TOP_LATENCY) begin
                fail($sformatf("ch%0d latency %0d cycles", c, marker_seen[c] - marker_index + 1));
                late = 1'b1;
            end
        end
        if (!late) begin
            $display("FIGURE latency_cycles %0d", TOP_LATENCY);
        end
        marker_index = NEVER;
        align_models();
        wait_edges(400);
        apb_expect(STATUS, 32'h00ff_001f, {8'hff, 8'h00, 3'b000, 1'b1, ST_ON});

        // Walking-one seeds
        // The two loads above gave channel c seed bits c and c + 8. Each further wake moves the
        // single set bit on by one, so every channel runs with every one-hot seed, which a seed
        // taken for zero would replace by 16'hACE1. The last wake gives channel 5 the bit that
        // seed 0 took from it, and every other channel seed 0.
        for (int shift = 1; shift <= 16; shift++) begin
            if (shift == 8) begin
                continue;
            end
            power_down();
            wait_status(32'h0000_000f, {28'h0, ST_OFF}, 600, "OFF between seed loads");
            for (int c = 0; c < channels; c++) begin
                if (shift < 16) begin
                    store_write(c, 15, 16'h1 << ((c + shift) % 16));
                end else begin
                    store_write(c, 15, (c == 5) ? 16'h0020 : 16'h0000);
                end
            end
            power_up(1'b1);
            wait_edges(100);
        end
        apb_expect(STATUS, 32'h00ff_001f, {8'hff, 8'h00, 3'b000, 1'b1, ST_ON});
    endtask

    task automatic run_band();
        bit     swapped;
        longint found [2];
        int     channels [2] = '{1, 2};

        clone_run[0] = 1'b1;
        clone_run[1] = 1'b1;
        clone_channel[0] = 1;
        clone_channel[1] = 2;
        bring_up(20, 8, 1'b1);
        start_traffic(SOURCE_WORKLOAD);
        wait_edges(REPLAY + 60);
        clear_events();

        // New band for channels 1 and 2, loaded together
        for (int i = 0; i < 2 + zero; i++) begin
            carrier_band[channels[i]] = 1;
            program_notch_bank(channels[i], 1);
        end
        for (int i = 0; i < 2 + zero; i++) begin
            watch_load(i, channels[i]);
        end
        apb_write(LOAD, 32'h06);

        // Channel 1 is served first, so channel 2 still reads as pending
        apb_expect(LOAD, 32'h04, 32'h04);
        for (int i = 0; i < 2 + zero; i++) begin
            watch_result(i, channels[i], 800, swapped, found[i]);
            if (!swapped) begin
                fail($sformatf("ch%0d never changed band", channels[i]));
            end
        end
        note($sformatf("band change swaps at edges %0d and %0d", found[0], found[1]));
        if (found[1] < found[0] + taps + 4) begin
            fail("channel 2 swapped before channel 1 finished");
        end
        wait_edges(300);
        apb_expect(LOAD, 32'hff, 32'h0);
        apb_expect(STATUS, 32'h00ff_ff1f, {8'hff, 8'h00, 3'b000, 1'b1, ST_ON});
        expect_events(IRQ_LOAD_DONE, "the band change");
    endtask

    // A store write that meets a load of its channel, then presetn in each cycle of a load
    task automatic run_store_race();
        logic [31:0] rdata;
        logic        error;
        int          waits;
        bit          swapped;
        longint      found;
        int          held = 0;
        int          kept = 0;
        int          taken = 0;

        clone_run[0] = 1'b1;
        clone_channel[0] = 3;
        clone_run[1] = 1'b1;
        clone_channel[1] = 6;
        bring_up(20, 8, 1'b0);
        start_traffic(SOURCE_RANDOM);
        wait_edges(REPLAY + 60);

        // The racing write goes to tap 4 as soon as LOAD has been written. Whether it is held
        // or lands before the grant decides which bank the tile must get.
        program_random_bank(3);
        watch_load(0, 3);
        apb_write(LOAD, 32'h08);
        for (int attempt = 0; attempt < 6 + zero && held == 0; attempt++) begin
            logic [15:0] value = 16'($urandom_range(0, 4095));
            apb_transfer(1'b1, coef_offset(3, 4), {16'h0, value}, 4'hf, rdata, error, waits);

            // A write that waited was held by the grant, so the copy does not contain it and
            // the candidates keep the bank without it.
            if (waits == 0) begin
                store_tap[3][4] = value[11:0];
                clone_inject[0].delete();
                for (int a = 0; a < taps; a++) begin
                    clone_inject[0].push_back({1'b0, 4'(a), 4'h0, store_tap[3][a]});
                end
                clone_inject[0].push_back({1'b0, 4'hf, store_seed[3]});
            end else begin
                note($sformatf("store write held %0d pclk cycles by the grant", waits));
                store_tap[3][4] = value[11:0];
                held = 1;
            end
        end
        if (held == 0) begin
            fail("no store write to the loading channel was held");
        end
        watch_result(0, 3, 800, swapped, found);
        if (!swapped) begin
            fail("channel 3 never took its new bank");
        end
        apb_expect(coef_offset(3, 4), 32'hffffffff, {20'h0, store_tap[3][4]});
        wait_edges(REPLAY + 20);
        clone_run[0] = 1'b0;

        // presetn at every other sclk cycle from the LOAD write on. Each power-up starts at
        // another pclk phase, so together the offsets meet every cycle of the load.
        for (int offset = 0; offset < 72 + zero; offset += 2) begin
            if (offset > 0) begin
                start_traffic(SOURCE_RANDOM);
                apb_write(CTRL, 32'h1);
                power_up(1'b0);
                wait_edges(REPLAY + 20);
            end
            program_random_bank(6);
            watch_load(1, 6);
            start_closing();
            check_mode[6] = CHECK_WATCH;
            apb_write(LOAD, 32'h40);
            wait_edges(offset);
            presetn = 1'b0;
            fork
                begin
                    repeat (PRESET_MINIMUM) @(posedge pclk);
                    #1.3;
                    presetn = 1'b1;
                    store_reset_copy();

                    // A store write in the first cycle after presetn completes within 8 cycles
                    apb_transfer(1'b1, coef_offset(6, 0), 32'h0, 4'hf, rdata, error, waits);
                    if (waits > 8) begin
                        fail($sformatf("store write after presetn waited %0d cycles", waits));
                    end
                end
                begin
                    watch_result(1, 6, 60, swapped, found);
                end
            join
            wait_all_closed(60, "presetn");
            if (swapped) begin
                taken++;
            end else begin
                kept++;
            end
            wait_enable(1'b0, 200, "presetn");
            all_modes(CHECK_ZERO);
        end
        note($sformatf("presetn during a load: %0d kept the old bank, %0d took the new", kept, taken));
        if (kept == 0 || taken == 0) begin
            fail("the presetn sweep missed one of the two outcomes");
        end
    endtask

    task automatic run_srst();
        logic [31:0] rdata;
        logic        error;
        int          waits;
        bit          swapped;
        longint      found;

        // Slower than the off time, so the wait for good low is what holds the enable
        pmic_fall_ns = 3200;
        bring_up(SRST_MINIMUM, PRESET_MINIMUM, 1'b0);
        start_traffic(SOURCE_RANDOM);
        wait_edges(300);

        // srst_n alone in mid-traffic at its minimum length
        begin
            longint fall;
            #(sclk_period * 0.3);
            fall = edge_index;
            all_modes(CHECK_NONE);
            pulse_srst(SRST_MINIMUM);
            wait_edges(1);
            all_modes(CHECK_ZERO);
            if (edge_index > fall + SRST_MINIMUM + 3) begin
                fail("bench: srst pulse longer than planned");
            end
        end

        // First access after srst_n: completes at once, pclk registers kept
        apb_transfer(1'b0, CTRL, 32'h0, 4'h0, rdata, error, waits);
        if (waits != 0 || rdata[0] !== 1'b1) begin
            fail($sformatf("CTRL read after srst_n: %h after %0d waits", rdata, waits));
        end
        wait_status(32'h00ff_001f, {8'h00, 8'h00, 3'b000, 1'b0, ST_OFF_WAIT}, 20, "OFF_WAIT after srst_n");
        power_up(1'b0);
        wait_edges(200);

        // srst_n alone during a load, with a store write held by the grant
        // The first write can land before the loader's request has crossed to pclk, so the same
        // write is repeated until one waits. srst_n is pulsed while that write is in its access
        // phase with PREADY low, and the write must still be waiting when srst_n rises.
        program_random_bank(4);
        apb_write(LOAD, 32'h10);
        begin
            logic [11:0] held_addr = coef_offset(4, 2);
            int          attempts = 0;
            bit          writes_over = 1'b0;
            bit          held_seen = 1'b0;

            waits = 0;
            fork
                begin
                    while (waits == 0 && attempts < 8 + zero) begin
                        apb_transfer(1'b1, held_addr, 32'h0000_0123, 4'hf, rdata, error, waits);
                        attempts++;
                        if (error !== 1'b0) begin
                            fail($sformatf("PSLVERR on store write %0d to channel 4", attempts));
                        end
                    end
                    store_tap[4][2] = 12'h123;
                    writes_over = 1'b1;
                end
                begin
                    while (!writes_over && !held_seen) begin
                        @(negedge pclk);
                        #1;
                        held_seen = psel === 1'b1 && penable === 1'b1 && pwrite === 1'b1
                                    && paddr === held_addr && pready === 1'b0;
                    end
                    all_modes(CHECK_NONE);
                    pulse_srst(SRST_MINIMUM);
                    if (held_seen && pready !== 1'b0) begin
                        fail("held store write completed before srst_n rose");
                    end
                    wait_edges(1);
                    all_modes(CHECK_ZERO);
                end
            join

            if (!held_seen) begin
                fail($sformatf("no store write to channel 4 was held by the grant, writes tried: %0d", attempts));
            end else if (waits < 1) begin
                fail("store write seen held, but its transfer shows no wait");
            end else begin
                note($sformatf("store write %0d held %0d pclk cycles, srst_n pulsed while it waited",
                               attempts, waits));
            end
        end
        apb_expect(coef_offset(4, 2), 32'hffffffff, 32'h123);
        apb_expect(LOAD, 32'hff, 32'h0);
        wait_status(32'h00ff_ff1f, {8'h00, 8'h00, 3'b000, 1'b0, ST_OFF_WAIT}, 20, "OFF_WAIT after srst_n in a load");
        power_up(1'b0);
        wait_edges(200);
        apb_expect(STATUS, 32'h00ff_ff1f, {8'hff, 8'h00, 3'b000, 1'b1, ST_ON});

        // Exact enable timing after srst_n
        // With a fast PMIC, good is low long before the off time ends, so only the count holds
        // the enable. The first sclk edge after srst_n rises is edge 1.
        pmic_fall_ns = 300;
        begin
            int edges = 0;
            all_modes(CHECK_NONE);
            pulse_srst(SRST_MINIMUM);
            while (edges < SRST_TO_ENABLE + 100) begin
                @(posedge sclk);
                edges++;
                @(negedge sclk);
                if (edges == 1) begin
                    all_modes(CHECK_ZERO);
                end
                if (pmic_dem_en === 1'b1) begin
                    break;
                end
            end
            if (edges != SRST_TO_ENABLE) begin
                fail($sformatf("pmic_dem_en rose after edge %0d from the release of srst_n, expected %0d",
                               edges, SRST_TO_ENABLE));
            end
        end
        power_up(1'b0);
        wait_edges(200);
        apb_expect(STATUS, 32'h00ff_ff1f, {8'hff, 8'h00, 3'b000, 1'b1, ST_ON});
    endtask

    task automatic run_prst();
        logic [31:0] rdata;
        logic        error;
        int          waits;

        clone_run[0] = 1'b1;
        clone_channel[0] = 0;
        bring_up(20, 8, 1'b0);
        start_traffic(SOURCE_RANDOM);
        apb_write(IRQ_ENABLE, 32'h1f);
        wait_edges(300);

        // presetn alone in mid-traffic: no transfer is accepted during it
        start_closing();
        presetn = 1'b0;
        fork
            begin
                repeat (PRESET_MINIMUM) @(posedge pclk);
                #1.3;
                presetn = 1'b1;
            end
            begin
                @(negedge pclk);
                psel = 1'b1;
                pwrite = 1'b0;
                paddr = CTRL;
                @(negedge pclk);
                penable = 1'b1;
                repeat (PRESET_MINIMUM - 1) begin
                    @(negedge pclk);
                    if (pready !== 1'b0) begin
                        fail("PREADY high during presetn");
                    end
                end
                psel = 1'b0;
                penable = 1'b0;
            end
        join
        store_reset_copy();

        // First access after presetn ends waits for the internal reset and completes
        apb_transfer(1'b0, IRQ_ENABLE, 32'h0, 4'h0, rdata, error, waits);
        if (rdata !== 32'h0 || error !== 1'b0 || waits > 4) begin
            fail($sformatf("IRQ_ENABLE after presetn: %h, error %b, %0d waits", rdata, error, waits));
        end
        apb_transfer(1'b1, coef_offset(1, 0), 32'h0000_0042, 4'hf, rdata, error, waits);
        store_tap[1][0] = 12'h042;
        if (waits > 8) begin
            fail($sformatf("store write after presetn waited %0d pclk cycles", waits));
        end
        wait_all_closed(60, "presetn");
        wait_enable(1'b0, 200, "presetn");
        apb_expect(CTRL, 32'hffffffff, 32'h0);
        apb_expect(coef_offset(7, 15), 32'hffffffff, {16'h0, SEED_DEFAULT});
        apb_expect(coef_offset(7, 3), 32'hffffffff, 32'h0);
        if (irq !== 1'b0) begin
            fail("irq high after presetn");
        end

        // A write under way when presetn falls ends after the reset with no effect, and one
        // that starts during the reset completes after it with its effect.
        for (int started_in_reset = 0; started_in_reset < 2 + zero; started_in_reset++) begin
            logic [31:0] value = started_in_reset ? 32'h15 : 32'h0a;
            if (started_in_reset) begin
                #1.7;
                presetn = 1'b0;
                @(posedge pclk);
            end
            @(negedge pclk);
            psel = 1'b1;
            penable = 1'b0;
            pwrite = 1'b1;
            paddr = IRQ_ENABLE;
            pwdata = value;
            pstrb = 4'hf;
            if (!started_in_reset) begin
                @(posedge pclk);
                #1.7;
                presetn = 1'b0;
            end
            fork
                begin
                    repeat (PRESET_MINIMUM) @(posedge pclk);
                    #1.3;
                    presetn = 1'b1;
                end
                begin
                    @(negedge pclk);
                    penable = 1'b1;
                    waits = 0;
                    #1;
                    while (pready !== 1'b1) begin
                        waits++;
                        if (waits > 40) begin
                            fail("a write held through presetn never completes");
                            break;
                        end
                        @(negedge pclk);
                        #1;
                    end
                    if (waits < PRESET_MINIMUM - 1) begin
                        fail($sformatf("a write completed %0d cycles into presetn", waits));
                    end
                    @(posedge pclk);
                    #1;
                    psel = 1'b0;
                    penable = 1'b0;
                end
            join
            apb_expect(IRQ_ENABLE, 32'hffffffff, started_in_reset ? value : 32'h0);
        end
        store_reset_copy();

        // presetn while a load waits for its grant, at several points of the request
        for (int offset = 2; offset <= 14 + zero; offset += 4) begin
            for (int c = 0; c < channels; c++) begin
                program_random_bank(c);
            end
            start_traffic(SOURCE_RANDOM);
            power_up(1'b1);
            wait_edges(100);
            start_closing();
            apb_write(LOAD, 32'h02);
            wait_edges(offset);
            pulse_presetn(PRESET_MINIMUM);
            apb_transfer(1'b1, coef_offset(1, 1), 32'h0000_0077, 4'hf, rdata, error, waits);
            store_tap[1][1] = 12'h077;
            if (waits > 8) begin
                fail($sformatf("store write after presetn in a grant wait: %0d pclk cycles", waits));
            end
            wait_status(32'h0000_ff00, 32'h0, 20, "LOAD_BUSY clear after presetn");
            wait_all_closed(60, "presetn");
            wait_enable(1'b0, 200, "presetn in a grant wait");
            all_modes(CHECK_ZERO);
        end

        // A normal load after all that
        start_traffic(SOURCE_RANDOM);
        power_up(1'b1);
        wait_edges(REPLAY);
        program_random_bank(0);
        watch_load(0, 0);
        apb_write(LOAD, 32'h01);
        begin
            bit     swapped;
            longint found;
            watch_result(0, 0, 400, swapped, found);
            if (!swapped) begin
                fail("channel 0 never took its new bank after the resets");
            end
        end
        wait_status(32'h0000_ff00, 32'h0, 40, "LOAD_BUSY clear");
        apb_expect(LOAD, 32'hff, 32'h0);
    endtask

    // Calibrated power-up: the request is written at the same sclk and pclk phase every time,
    // so the whole sequence repeats edge for edge.
    longint enable_rise_edge;
    longint good_rise_edge;

    task automatic phase_aligned_request();
        longint period_ps = longint'($rtoi(sclk_period * 1000.0 + 0.5));
        longint lcm_ps = period_ps;
        longint now_ps = longint'($time) * 1000;
        while (lcm_ps % 10000 != 0) begin
            lcm_ps += period_ps;
        end
        #(real'((now_ps / lcm_ps + 1) * lcm_ps - now_ps) / 1000.0 + 0.5);
        apb_write(CTRL, 32'h1);
    endtask

    task automatic wait_good_rise();
        longint start = edge_index;
        wait_enable(1'b1, OFF_CYCLES + 4000, "the power request");
        enable_rise_edge = edge_index;
        while (pmic_dem_good !== 1'b1) begin
            if (edge_index > start + OFF_CYCLES + 6000) begin
                fail("pmic_dem_good never rose");
                return;
            end
            @(negedge sclk);
        end
        good_rise_edge = edge_index;
    endtask

    task automatic pmic_failure_at(input longint target, input string state);
        longint fall;
        wait_edge(target);
        pmic_fault = 1'b1;
        fall = edge_index;
        start_closing();
        wait_edge(fall + CLAMP_EDGES);
        for (int c = 0; c < channels; c++) begin
            if (dac_en[c] !== 15'h0 || dac_lsb[c] !== 12'h0) begin
                fail($sformatf("ch%0d DAC pins %h %0d edges after good fell in %s", c, {dac_en[c], dac_lsb[c]},
                               CLAMP_EDGES, state));
            end
            check_mode[c] = CHECK_ZERO;
        end
        if (pmic_dem_en !== 1'b0) begin
            wait_enable(1'b0, 2, state);
        end
        wait_status(32'h0000_007f, {25'h0, 1'b1, 1'b0, 1'b0, ST_OFF_WAIT}, 20, {"FAULT after a failure in ", state});
        expect_events(IRQ_PMIC_FAIL, {"a PMIC failure in ", state});
        pmic_fault = 1'b0;
    endtask

    // Recover from a failure: the lock holds the tiles off until POWER_REQ is cleared
    task automatic recover_from_failure();
        wait_edges(OFF_CYCLES + 200);
        if (pmic_dem_en !== 1'b0) begin
            fail("pmic_dem_en rose again with the fault lock set");
        end
        apb_expect(STATUS, 32'h0000_004f, {25'h0, 1'b1, 2'b00, ST_OFF});
        apb_write(CTRL, 32'h0);
        wait_status(32'h0000_004f, {25'h0, 1'b0, 2'b00, ST_OFF}, 20, "FAULT cleared by POWER_REQ = 0");
        clear_events();
    endtask

    task automatic run_pmic();
        longint latency_offset;
        longint check_offset;
        longint closed;

        release_resets(20, 8);
        all_modes(CHECK_ZERO);
        for (int c = 0; c < channels; c++) begin
            program_random_bank(c);
        end
        wait_status(32'h0000_000f, {28'h0, ST_OFF}, 400, "OFF");

        // Calibration power-up to ON, then a failure in ON under traffic
        start_traffic(SOURCE_RANDOM);
        go_quiet();
        all_modes(CHECK_OPENING);
        bank_from_store();
        phase_aligned_request();
        wait_good_rise();
        power_up(1'b0);
        latency_offset = last_open_edge - enable_rise_edge;
        check_offset = swap_edge[1] - enable_rise_edge;
        wait_edges(200);
        pmic_failure_at(edge_index + 1, "ON");
        recover_from_failure();

        // SETTLE, TILE_RESET and the middle of LOAD, timed from the rise of good
        apb_write(CTRL, 32'h1);
        wait_good_rise();
        pmic_failure_at(good_rise_edge + 2 + SETTLE_CYCLES / 2, "SETTLE");
        recover_from_failure();

        apb_write(CTRL, 32'h1);
        wait_good_rise();
        pmic_failure_at(good_rise_edge + 3 + SETTLE_CYCLES + TILE_RESET_CYCLES / 2, "TILE_RESET");
        recover_from_failure();

        // In LOAD the fall is seen two edges before channel 1 would swap, while the loader
        // waits after its last word, so that load must end abandoned.
        go_quiet();
        all_modes(CHECK_OPENING);
        phase_aligned_request();
        wait_good_rise();
        pmic_failure_at(enable_rise_edge + check_offset - 4, "LOAD");
        begin
            logic [31:0] abandoned = 32'h0;
            for (int i = 0; i < 12 + zero && abandoned == 32'h0; i++) begin
                apb_read(ABANDONED, abandoned);
            end
            if (abandoned !== 32'h02) begin
                fail($sformatf("ABANDONED %h after a PMIC failure in the wait before a swap", abandoned));
            end
        end
        recover_from_failure();

        // LATENCY lasts 8 edges: fall so that the synchronized good is seen 5 edges before ON
        go_quiet();
        all_modes(CHECK_OPENING);
        phase_aligned_request();
        wait_good_rise();
        wait_edge(enable_rise_edge + latency_offset - 9);
        for (int c = 0; c < channels; c++) begin
            if (check_mode[c] != CHECK_OPENING) begin
                fail($sformatf("ch%0d opened before the failure meant for LATENCY", c));
            end
        end
        pmic_failure_at(edge_index + 1, "LATENCY");
        recover_from_failure();

        // POWER_DOWN: the clamps close one edge after ON is left, and the fall comes four
        // edges later, well inside the 16 edges of tile reset.
        start_traffic(SOURCE_QUIET);
        go_quiet();
        all_modes(CHECK_OPENING);
        apb_write(CTRL, 32'h1);
        begin
            bit opened;
            wait_all_open(OFF_CYCLES + SETTLE_CYCLES + 4000 + 2 * (pmic_rise_ns + pmic_fall_ns), opened);
        end
        wait_edges(40);
        all_modes(CHECK_CLOSING);
        apb_write(CTRL, 32'h0);
        wait_all_closed(40, "POWER_REQ = 0");
        closed = close_edge[0];
        if (pmic_dem_en !== 1'b1) begin
            fail("pmic_dem_en low at the start of POWER_DOWN");
        end
        wait_edge(closed + 3);
        pmic_fault = 1'b1;
        wait_edges(CLAMP_EDGES);
        if (pmic_dem_en !== 1'b0) begin
            fail("pmic_dem_en still high after a PMIC failure in POWER_DOWN");
        end
        if (edge_index > closed + TILE_RESET_CYCLES - 4) begin
            fail("bench: POWER_DOWN failure checked too late");
        end
        expect_events(IRQ_PMIC_FAIL, "a PMIC failure in POWER_DOWN");
        pmic_fault = 1'b0;

        // POWER_REQ is already 0 in POWER_DOWN, so FAULT only pulses, the lock clears at once
        // and the next request is taken after the off time.
        wait_status(32'h0000_004f, {25'h0, 1'b0, 2'b00, ST_OFF}, 400, "OFF without the lock");
        clear_events();

        // PMIC_ON with a PMIC that never comes up: waits, and POWER_REQ = 0 ends it
        pmic_rise_ns = 1000000;
        apb_write(CTRL, 32'h1);
        wait_enable(1'b1, OFF_CYCLES + 4000, "the power request");
        wait_edges(600);
        apb_expect(STATUS, 32'h0000_007f, {25'h0, 1'b0, 1'b0, 1'b0, ST_PMIC_ON});
        apb_write(CTRL, 32'h0);
        wait_enable(1'b0, 40, "POWER_REQ = 0 in PMIC_ON");
        pmic_rise_ns = 250;

        // Power-down followed at once by power-up, with good falling after the off time
        pmic_fall_ns = 3200;
        start_traffic(SOURCE_RANDOM);
        power_up(1'b1);
        wait_edges(100);
        start_closing();
        apb_write(CTRL, 32'h0);
        apb_write(CTRL, 32'h1);
        wait_all_closed(40, "POWER_REQ = 0");
        wait_enable(1'b0, TILE_RESET_CYCLES + 20, "POWER_REQ = 0");
        all_modes(CHECK_ZERO);
        power_up(1'b0);
        if (good_low_edges != 0) begin
            fail("power-up ended with good low");
        end
        wait_edges(200);
    endtask

    task automatic run_abandon();
        bit     swapped;
        longint found;
        logic [31:0] status;

        clone_run[0] = 1'b1;
        clone_channel[0] = 5;
        clone_run[1] = 1'b1;
        clone_channel[1] = 1;
        bring_up(20, 8, 1'b0);
        start_traffic(SOURCE_RANDOM);
        apb_write(IRQ_ENABLE, 32'h02);

        // POWER_REQ = 0 while channel 5 loads: the load is abandoned and reported
        wait_edges(REPLAY + 40);
        clear_events();
        program_random_bank(5);
        watch_load(0, 5);
        start_closing();
        check_mode[5] = CHECK_WATCH;
        apb_write(LOAD, 32'h20);
        apb_write(CTRL, 32'h0);
        watch_result(0, 5, 60, swapped, found);
        if (swapped) begin
            fail("channel 5 swapped after POWER_REQ = 0");
        end
        wait_all_closed(60, "POWER_REQ = 0");
        wait_enable(1'b0, 200, "POWER_REQ = 0");
        all_modes(CHECK_ZERO);
        wait_register(ABANDONED, 32'hff, 32'h20, 12, "channel 5 abandoned");
        expect_events(IRQ_LOAD_ABANDONED, "an abandoned load");
        if (irq !== 1'b1) begin
            fail("irq low with LOAD_ABANDONED enabled");
        end
        clear_events();
        apb_expect(ABANDONED, 32'hff, 32'h00);

        // presetn during the power-up loads: the clamps never open, and a new request recovers
        start_traffic(SOURCE_RANDOM);
        go_quiet();
        all_modes(CHECK_ZERO);
        apb_write(CTRL, 32'h1);
        wait_good_rise();
        wait_edge(good_rise_edge + 3 + SETTLE_CYCLES + TILE_RESET_CYCLES + 130);
        pulse_presetn(PRESET_MINIMUM);
        wait_enable(1'b0, 200, "presetn during the power-up loads");
        wait_edges(40);
        read_status(status);
        if (status[23:16] !== 8'h00 || status[4] !== 1'b0) begin
            fail($sformatf("STATUS %h after an abandoned power-up", status));
        end
        for (int c = 0; c < channels; c++) begin
            program_random_bank(c);
        end
        power_up(1'b1);
        wait_edges(200);

        // Retry of the abandoned channel by LOAD once the tiles are on, with a rewritten store
        wait_edges(REPLAY);
        clear_events();
        program_random_bank(5);
        watch_load(0, 5);
        apb_write(LOAD, 32'h20);
        watch_result(0, 5, 400, swapped, found);
        if (!swapped) begin
            fail("the retried load of channel 5 never swapped");
        end
        wait_status(32'h0000_ff00, 32'h0, 40, "LOAD_BUSY clear after the retry");
        expect_events(IRQ_LOAD_DONE, "the retried load");
        apb_expect(ABANDONED, 32'hff, 32'h00);

        // PMIC failure during a load under traffic: abandoned, reported
        program_random_bank(1);
        watch_load(1, 1);
        apb_write(LOAD, 32'h02);
        wait_edges(12);
        pmic_failure_at(edge_index + 1, "a LOAD under traffic");
        wait_status(32'h0000_ff00, 32'h0, 20, "LOAD_BUSY clear after the failure");
        wait_register(ABANDONED, 32'hff, 32'h02, 12, "channel 1 abandoned");
    endtask

    task automatic run_resets();
        logic [31:0] rdata;
        logic        error;
        int          waits;

        // Both resets together at their minimum length from the start state
        release_resets(SRST_MINIMUM, PRESET_MINIMUM);
        all_modes(CHECK_ZERO);
        wait_edges(2);
        if (pmic_dem_en !== 1'b0 || irq !== 1'b0) begin
            fail("pmic_dem_en or irq not low after the resets");
        end
        apb_transfer(1'b0, STATUS, 32'h0, 4'h0, rdata, error, waits);
        if (rdata[23:4] !== 20'h0 || error !== 1'b0) begin
            fail($sformatf("STATUS %h after reset", rdata));
        end
        for (int c = 0; c < channels; c++) begin
            program_random_bank(c);
        end
        start_traffic(SOURCE_RANDOM);
        power_up(1'b1);

        // srst_n alone at points 4 sclk cycles apart through a load request and copy
        for (int offset = 0; offset < 48 + zero; offset += 4) begin
            wait_edges(60);
            apb_write(LOAD, 32'h01 << (offset % CHANNELS));
            wait_edges(offset);
            all_modes(CHECK_NONE);
            pulse_srst(SRST_MINIMUM);
            wait_edges(1);
            all_modes(CHECK_ZERO);
            apb_transfer(1'b0, LOAD, 32'h0, 4'h0, rdata, error, waits);
            if (waits != 0) begin
                fail("first access after srst_n waited");
            end
            power_up(1'b0);
        end

        // Both together, at points 6 sclk cycles apart through a load
        for (int offset = 0; offset < 48 + zero; offset += 6) begin
            wait_edges(60);
            apb_write(LOAD, 32'h80 >> (offset % CHANNELS));
            wait_edges(offset);
            all_modes(CHECK_NONE);
            fork
                pulse_srst(SRST_MINIMUM);
                pulse_presetn(PRESET_MINIMUM);
            join
            wait_edges(1);
            all_modes(CHECK_ZERO);
            apb_transfer(1'b0, CTRL, 32'h0, 4'h0, rdata, error, waits);
            if (rdata !== 32'h0) begin
                fail($sformatf("CTRL %h after both resets", rdata));
            end
            apb_transfer(1'b1, coef_offset(0, 0), 32'h0, 4'hf, rdata, error, waits);
            if (waits > 8) begin
                fail($sformatf("store write after both resets waited %0d cycles", waits));
            end
            wait_enable(1'b0, 40, "both resets");
            power_up(1'b1);
        end

        // presetn alone at every other sclk cycle of the POWER_REQ crossing in OFF
        power_down();
        for (int offset = 0; offset < 16 + zero; offset += 2) begin
            wait_status(32'h0000_000f, {28'h0, ST_OFF}, 400, "OFF");
            fork
                apb_write(CTRL, 32'h1);
                begin
                    @(posedge pclk);
                    wait_edges(offset);
                    pulse_presetn(PRESET_MINIMUM);
                end
            join
            apb_expect(CTRL, 32'hffffffff, 32'h0);
            wait_edges(OFF_CYCLES / 2);
            if (pmic_dem_en === 1'b1) begin
                wait_enable(1'b0, OFF_CYCLES, "presetn after a power request");
            end
        end
        for (int c = 0; c < channels; c++) begin
            program_random_bank(c);
        end
        power_up(1'b1);
        wait_edges(200);
    endtask

    task automatic run_apb();
        logic [31:0] rdata;
        logic        error;
        int          waits;
        logic [11:0] unmapped [$];

        clone_run[0] = 1'b1;
        clone_channel[0] = 0;
        release_resets(20, 8);
        all_modes(CHECK_ZERO);

        // Reset values
        apb_expect(CTRL, 32'hffffffff, 32'h0);
        apb_expect(STATUS, 32'hff00_ffd0, 32'h0);
        apb_expect(IRQ_STATUS, 32'hffffffe0, 32'h0);
        apb_expect(IRQ_ENABLE, 32'hffffffff, 32'h0);
        apb_expect(LOAD, 32'hffffffff, 32'h0);
        apb_expect(ABANDONED, 32'hffffffff, 32'h0);
        for (int c = 0; c < channels; c++) begin
            for (int a = 0; a < taps; a++) begin
                apb_expect(coef_offset(c, a), 32'hffffffff, 32'h0);
            end
            apb_expect(coef_offset(c, 15), 32'hffffffff, {16'h0, SEED_DEFAULT});
        end

        // Unmapped offsets
        for (int a = 12'h018; a < 12'h100; a += 12'h04) begin
            if (a % 16'h20 == 8 || a == 12'h018 || a == 12'h0fc) begin
                unmapped.push_back(12'(a));
            end
        end
        for (int c = 0; c < channels; c++) begin
            for (int a = taps; a < 15; a++) begin
                unmapped.push_back(coef_offset(c, a));
            end
        end
        unmapped.push_back(12'h300);
        unmapped.push_back(12'h7fc);
        unmapped.push_back(12'hffc);
        foreach (unmapped[i]) begin
            apb_transfer(1'b1, unmapped[i], 32'hffffffff, 4'hf, rdata, error, waits);
            if (error !== 1'b1) begin
                fail($sformatf("no PSLVERR on write to %h", unmapped[i]));
            end
            apb_transfer(1'b0, unmapped[i], 32'h0, 4'h0, rdata, error, waits);
            if (error !== 1'b1 || rdata !== 32'h0) begin
                fail($sformatf("read of %h gives %h with PSLVERR %b", unmapped[i], rdata, error));
            end
        end
        apb_expect(CTRL, 32'hffffffff, 32'h0);
        apb_expect(IRQ_ENABLE, 32'hffffffff, 32'h0);

        // Byte lanes and read-back of every COEF word
        for (int c = 0; c < channels; c++) begin
            for (int a = 0; a < 16 + zero; a++) begin
                logic [31:0] value = $urandom;
                logic [31:0] old;
                logic [31:0] mask = (a == 15) ? 32'h0000_ffff : 32'h0000_0fff;
                logic [3:0]  strobe = 4'($urandom_range(0, 15));
                if (a >= taps && a < 15) begin
                    continue;
                end
                old = (a == 15) ? {16'h0, store_seed[c]} : {20'h0, store_tap[c][a]};
                apb_transfer(1'b1, coef_offset(c, a), value, strobe, rdata, error, waits);
                for (int b = 0; b < 4 + zero; b++) begin
                    if (strobe[b]) begin
                        old[8 * b +: 8] = value[8 * b +: 8];
                    end
                end
                old &= mask;
                if (a == 15) begin
                    store_seed[c] = old[15:0];
                end else begin
                    store_tap[c][a] = old[11:0];
                end
                if (error !== 1'b0 || waits != 0) begin
                    fail($sformatf("COEF %0d,%0d write: PSLVERR %b, %0d waits", c, a, error, waits));
                end
            end
        end
        for (int c = 0; c < channels; c++) begin
            for (int a = 0; a < taps; a++) begin
                apb_expect(coef_offset(c, a), 32'hffffffff, {20'h0, store_tap[c][a]});
            end
            apb_expect(coef_offset(c, 15), 32'hffffffff, {16'h0, store_seed[c]});
        end

        // Words that differ per channel in a bit of their own, so no read can take another
        // channel's word
        for (int c = 0; c < channels; c++) begin
            for (int a = 0; a < taps; a++) begin
                store_write(c, a, {4'h0, 4'(a), 8'h1 << c});
            end
            store_write(c, 15, {8'h1 << c, 8'h1 << c});
        end
        for (int c = 0; c < channels; c++) begin
            for (int a = 0; a < taps; a++) begin
                apb_expect(coef_offset(c, a), 32'hffffffff, {20'h0, 4'(a), 8'h1 << c});
            end
            apb_expect(coef_offset(c, 15), 32'hffffffff, {16'h0, 8'h1 << c, 8'h1 << c});
        end

        // paddr[1:0] are ignored
        apb_transfer(1'b1, IRQ_ENABLE | 12'h3, 32'h0000_0015, 4'hf, rdata, error, waits);
        apb_expect(IRQ_ENABLE | 12'h1, 32'hffffffff, 32'h15);

        // CTRL and IRQ_ENABLE: only the listed bits, only the strobed lanes
        apb_transfer(1'b1, IRQ_ENABLE, 32'hffff_ffe0, 4'hf, rdata, error, waits);
        apb_expect(IRQ_ENABLE, 32'hffffffff, 32'h0);
        apb_transfer(1'b1, IRQ_ENABLE, 32'h0000_001f, 4'he, rdata, error, waits);
        apb_expect(IRQ_ENABLE, 32'hffffffff, 32'h0);
        apb_transfer(1'b1, CTRL, 32'h0000_0001, 4'he, rdata, error, waits);
        apb_expect(CTRL, 32'hffffffff, 32'h0);
        apb_transfer(1'b1, STATUS, 32'hffff_ffff, 4'hf, rdata, error, waits);
        if (error !== 1'b0) begin
            fail("PSLVERR on a write to STATUS");
        end

        // LOAD has no effect while the tiles are off
        apb_write(LOAD, 32'hff);
        apb_expect(LOAD, 32'hffffffff, 32'h0);
        wait_status(32'h0000_000f, {28'h0, ST_OFF}, 400, "OFF");

        // IRQ: POWER_DOWN_DONE is already set by the first off time
        apb_expect(IRQ_STATUS, 32'h1f, 32'h08);
        if (irq !== 1'b0) begin
            fail("irq high with no enable");
        end
        apb_write(IRQ_ENABLE, 32'h08);
        @(posedge pclk);
        @(negedge pclk);
        if (irq !== 1'b1) begin
            fail("irq low with POWER_DOWN_DONE enabled");
        end
        apb_write(IRQ_STATUS, 32'h17);
        apb_expect(IRQ_STATUS, 32'h1f, 32'h08);
        apb_write(IRQ_STATUS, 32'h08);
        @(posedge pclk);
        @(negedge pclk);
        if (irq !== 1'b0) begin
            fail("irq high after its event was cleared");
        end
        apb_expect(IRQ_STATUS, 32'h1f, 32'h00);

        // Power-up events, each enabled alone
        apb_write(IRQ_ENABLE, 32'h04);
        start_traffic(SOURCE_RANDOM);
        power_up(1'b1);
        expect_events(IRQ_POWER_UP_DONE | IRQ_LOAD_DONE, "power-up");
        if (irq !== 1'b1) begin
            fail("irq low with POWER_UP_DONE enabled");
        end
        apb_write(IRQ_ENABLE, 32'h10);
        apb_write(IRQ_STATUS, 32'h04);
        @(posedge pclk);
        @(negedge pclk);
        if (irq !== 1'b1) begin
            fail("irq low with LOAD_DONE enabled");
        end
        apb_write(IRQ_STATUS, 32'h10);
        @(posedge pclk);
        @(negedge pclk);
        if (irq !== 1'b0) begin
            fail("irq high after LOAD_DONE was cleared");
        end

        // Reads complete at once while a channel is granted
        wait_edges(REPLAY);
        program_random_bank(0);
        watch_load(0, 0);
        apb_write(LOAD, 32'h01);
        for (int i = 0; i < 6 + zero; i++) begin
            apb_transfer(1'b0, coef_offset(0, i), 32'h0, 4'h0, rdata, error, waits);
            if (waits != 0) begin
                fail("a read waited during a load");
            end
        end
        wait_status(32'h0000_ff00, 32'h0, 40, "LOAD_BUSY clear");
        expect_events(IRQ_LOAD_DONE, "LOAD of channel 0");
        apb_expect(STATUS, 32'h00ff_ff7f, {8'hff, 8'h00, 1'b0, 1'b0, 1'b1, 1'b1, ST_ON});
        wait_edges(100);
    endtask

    // Test mode: the enable is forced high and the DAC clamps follow their enable flops, gated
    // by the raw good. Both domains then run on tclk.
    task automatic run_scanpath();
        bit nonzero;

        release_resets(20, 8);
        all_modes(CHECK_ZERO);
        for (int c = 0; c < channels; c++) begin
            program_random_bank(c);
        end
        start_traffic(SOURCE_RANDOM);
        power_up(1'b1);
        wait_edges(100);

        // Into test mode with the clamps open
        all_modes(CHECK_NONE);
        enable_rules = 1'b0;
        test_mode = 1'b1;
        #0.1;
        if (pmic_dem_en !== 1'b1) begin
            fail("pmic_dem_en not forced high in test_mode");
        end
        nonzero = 1'b0;
        repeat (20) begin
            @(negedge tclk);
            for (int c = 0; c < channels; c++) begin
                if (dac_en[c] !== 15'h0 || dac_lsb[c] !== 12'h0) begin
                    nonzero = 1'b1;
                end
                if ($isunknown({dac_en[c], dac_lsb[c]})) begin
                    fail($sformatf("ch%0d DAC pins unknown in test_mode", c));
                end
            end
        end
        if (!nonzero) begin
            fail("DAC pins stay low in test_mode with the clamp enables set");
        end

        // The raw good closes the clamps at the next tclk edge, before any synchronizer
        @(negedge tclk);
        pmic_fault = 1'b1;
        @(negedge tclk);
        for (int c = 0; c < channels; c++) begin
            if (dac_en[c] !== 15'h0 || dac_lsb[c] !== 12'h0) begin
                fail($sformatf("ch%0d DAC pins %h one tclk edge after the raw good fell", c, {dac_en[c], dac_lsb[c]}));
            end
        end
        if (pmic_dem_en !== 1'b1) begin
            fail("pmic_dem_en not high in test_mode after good fell");
        end
        // Chains 16 and 17 are the top's own always-on flops and pass no clamp.
        if (scan_out[15:0] !== 16'h0) begin
            fail($sformatf("tile scan_out %h with good low", scan_out[15:0]));
        end
        if ($isunknown(scan_out[17:16])) begin
            fail("top scan_out unknown with good low");
        end

        // srst_n low does not lower the enable in test mode
        srst_n = 1'b0;
        #0.1;
        if (pmic_dem_en !== 1'b1) begin
            fail("pmic_dem_en low in test_mode with srst_n low");
        end
        repeat (4) @(negedge tclk);
        srst_n = 1'b1;
        pmic_fault = 1'b0;

        // Shift: the enable stays high and nothing is unknown
        scan_en = 1'b1;
        repeat (40) begin
            scan_in = 18'($urandom);
            @(negedge tclk);
            if (pmic_dem_en !== 1'b1) begin
                fail("pmic_dem_en low while shifting");
            end
            if ($isunknown(scan_out)) begin
                fail("scan_out unknown while shifting");
            end
        end
        scan_en = 1'b0;

        // Back to functional mode: the reset clears the fault, a new request powers up.
        // Shifting has loaded the store and registers with the scan pattern on a netlist with
        // chains, so presetn clears the store back to its reset values first.
        test_mode = 1'b0;
        all_modes(CHECK_NONE);
        pulse_presetn(PRESET_MINIMUM);
        srst_n = 1'b0;
        repeat (20) @(posedge sclk);
        #0.2;
        srst_n = 1'b1;
        enable_low_since = edge_index;
        enable_rules = 1'b1;
        all_modes(CHECK_ZERO);
        apb_write(CTRL, 32'h0);
        wait_edges(8);
        power_up(1'b1);
        wait_edges(200);
    endtask

    // Watchdog
    real watchdog_us = 600.0;

    initial begin
        #1;
        #(watchdog_us * 1000.0);
        fail("watchdog");
        finish_bench();
    end

    // Run selection
    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        void'($value$plusargs("test=%s", test_name));
        for (int c = 0; c < channels; c++) begin
            source[c] = SOURCE_QUIET;
            sample[c] = 16'h7000;
            traffic_from[c] = NEVER;
            probe_base[c] = NEVER;
            model_from[c] = NEVER;
            check_mode[c] = CHECK_NONE;
            carrier_band[c] = 0;
            random_style[c] = 0;
            plain_random[c] = 1'b0;
            marker_seen[c] = NEVER;
            watch_set[c] = 0;
            model_prev[c] = '0;
            model_rst_n[c] = 1'b0;
            model_run[c] = 1'b1;
            model_active[c] = 1'b0;
            model_we[c] = 1'b0;
            model_swap[c] = 1'b0;
            model_addr[c] = 4'h0;
            model_data[c] = 16'h0;
            model_sample[c] = 16'h0;
            for (int m = 0; m < 4 + zero; m++) begin
                carrier_phase[c][m] = 2.0 * PI * real'((c * 7 + m * 3) % 16) / 16.0;
            end
        end
        for (int s = 0; s < clone_sets; s++) begin
            clone_run[s] = 1'b0;
            clone_channel[s] = 0;
            clone_armed[s] = 1'b0;
            clone_closed[s] = 1'b0;
            for (int k = 0; k < candidates; k++) begin
                clone_swap_at[s][k] = NEVER;
                clone_swap[s][k] = 1'b0;
            end
        end
        store_reset_copy();

        case (test_name)
            "workload": run_workload();
            "powerup": run_powerup();
            "band": run_band();
            "store_race": run_store_race();
            "srst": run_srst();
            "prst": run_prst();
            "pmic": run_pmic();
            "abandon": run_abandon();
            "resets": run_resets();
            "apb": run_apb();
            "scanpath": run_scanpath();
            default: fail({"unknown test ", test_name});
        endcase
        finish_bench();
    end

endmodule
