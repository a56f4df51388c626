// Always-on top of the DEM encoder: eight tiles with their port registers, clamps and clock
// gates, the APB registers and coefficient store on pclk, and the power sequencer and loader on
// sclk. In test_mode both domains run on tclk, pmic_dem_en is held high and the clamps follow
// their scanned enables gated by the raw pmic_dem_good.
module dem_top (
    input  wire        sclk,
    input  wire        srst_n,
    input  wire [15:0] sample_ch0,
    input  wire [15:0] sample_ch1,
    input  wire [15:0] sample_ch2,
    input  wire [15:0] sample_ch3,
    input  wire [15:0] sample_ch4,
    input  wire [15:0] sample_ch5,
    input  wire [15:0] sample_ch6,
    input  wire [15:0] sample_ch7,
    output wire [14:0] dac_en_ch0,
    output wire [14:0] dac_en_ch1,
    output wire [14:0] dac_en_ch2,
    output wire [14:0] dac_en_ch3,
    output wire [14:0] dac_en_ch4,
    output wire [14:0] dac_en_ch5,
    output wire [14:0] dac_en_ch6,
    output wire [14:0] dac_en_ch7,
    output wire [11:0] dac_lsb_ch0,
    output wire [11:0] dac_lsb_ch1,
    output wire [11:0] dac_lsb_ch2,
    output wire [11:0] dac_lsb_ch3,
    output wire [11:0] dac_lsb_ch4,
    output wire [11:0] dac_lsb_ch5,
    output wire [11:0] dac_lsb_ch6,
    output wire [11:0] dac_lsb_ch7,
    input  wire        pclk,
    input  wire        presetn,
    input  wire [11:0] paddr,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    output wire        irq,
    output wire        pmic_dem_en,
    input  wire        pmic_dem_good,
    input  wire        tclk,
    input  wire        test_mode,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [17:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [17:0] scan_out
);

    // Must equal the default TAPS of dem_tile, which the top never overrides.
    localparam TAPS = 10;
    localparam STORE_BITS = 8 * (12 * TAPS + 16);

    // clocks
    wire sclk_root;
    wire pclk_root;

    dem_clock_mux u_sclk_mux (
        .clk(sclk),
        .test_clk(tclk),
        .test_mode(test_mode),
        .clk_out(sclk_root)
    );

    dem_clock_mux u_pclk_mux (
        .clk(pclk),
        .test_clk(tclk),
        .test_mode(test_mode),
        .clk_out(pclk_root)
    );

    // resets
    wire sclk_rst;
    wire pclk_rst;

    dem_reset_sync u_sclk_reset_sync (
        .clk(sclk_root),
        .reset_n_in(srst_n),
        .test_mode(test_mode),
        .reset(sclk_rst)
    );

    dem_reset_sync u_pclk_reset_sync (
        .clk(pclk_root),
        .reset_n_in(presetn),
        .test_mode(test_mode),
        .reset(pclk_rst)
    );

    // APB registers and store
    wire                  power_request;
    wire [7:0]            load_set;
    wire [7:0]            load_pending;
    wire                  store_write;
    wire [2:0]            store_channel;
    wire [3:0]            store_addr;
    wire [15:0]           store_data;
    wire [1:0]            store_strobe;
    wire [15:0]           store_read_data;
    wire [STORE_BITS-1:0] store_contents;
    wire                  store_ready;
    wire                  grant_hold;
    wire [2:0]            hold_channel;
    wire [21:0]           status;
    wire                  pmic_good_pclk;
    wire                  event_valid;
    wire [4:0]            event_flags;
    wire [7:0]            event_done;
    wire [7:0]            event_abandoned;

    dem_apb_slave #(
        .TAPS(TAPS)
    ) u_apb (
        .clk(pclk_root),
        .rst(pclk_rst),
        .psel(psel),
        .penable(penable),
        .pwrite(pwrite),
        .paddr(paddr),
        .pwdata(pwdata),
        .pstrb(pstrb),
        .prdata(prdata),
        .pready(pready),
        .pslverr(pslverr),
        .irq(irq),
        .power_request(power_request),
        .load_set(load_set),
        .load_pending(load_pending),
        .store_write(store_write),
        .store_channel(store_channel),
        .store_addr(store_addr),
        .store_data(store_data),
        .store_strobe(store_strobe),
        .store_read_data(store_read_data),
        .store_ready(store_ready),
        .grant_hold(grant_hold),
        .hold_channel(hold_channel),
        .status(status),
        .pmic_good(pmic_good_pclk),
        .event_valid(event_valid),
        .event_flags(event_flags),
        .event_done(event_done),
        .event_abandoned(event_abandoned)
    );

    dem_coef_store #(
        .TAPS(TAPS)
    ) u_store (
        .clk(pclk_root),
        .rst(pclk_rst),
        .write(store_write),
        .channel(store_channel),
        .addr(store_addr),
        .data(store_data),
        .strobe(store_strobe),
        .read_data(store_read_data),
        .contents(store_contents)
    );

    // crossings
    wire        loader_request;
    wire [2:0]  loader_channel;
    wire        loader_busy;
    wire [7:0]  loader_busy_channels;
    wire        load_enable;
    wire        grant_seen;
    wire        pclk_reset_seen;
    wire [7:0]  pending_seen;
    wire        power_request_seen;
    wire [3:0]  sequencer_state;
    wire        fault;
    wire        tiles_on;
    wire [7:0]  clamp_open;
    wire [7:0]  loaded;
    wire        event_pmic_fail;
    wire        event_power_up_done;
    wire        event_power_down_done;
    wire        result_done;
    wire        result_abandoned;
    wire [21:0] status_live = {loaded, loader_busy_channels, fault, tiles_on, sequencer_state};

    dem_cdc u_cdc (
        .pclk(pclk_root),
        .pclk_rst(pclk_rst),
        .bus_access(psel && penable),
        .power_request(power_request),
        .load_set(load_set),
        .pending(load_pending),
        .grant_hold(grant_hold),
        .hold_channel(hold_channel),
        .store_ready(store_ready),
        .pmic_good_pclk(pmic_good_pclk),
        .status(status),
        .event_valid(event_valid),
        .event_flags(event_flags),
        .event_done(event_done),
        .event_abandoned(event_abandoned),
        .sclk(sclk_root),
        .sclk_rst(sclk_rst),
        .pmic_dem_good(pmic_dem_good),
        .loader_request(loader_request),
        .loader_channel(loader_channel),
        .loader_busy(loader_busy),
        .load_enable(load_enable),
        .grant_seen(grant_seen),
        .pclk_reset_seen(pclk_reset_seen),
        .pending_seen(pending_seen),
        .power_request_seen(power_request_seen),
        .status_live(status_live),
        .event_pmic_fail(event_pmic_fail),
        .event_power_up_done(event_power_up_done),
        .event_power_down_done(event_power_down_done),
        .result_done(result_done),
        .result_abandoned(result_abandoned),
        .result_channel(loader_channel)
    );

    // sequencer and loader
    wire        walk_request;
    wire [2:0]  walk_channel;
    wire        serve_pending;
    wire        pmic_enable;
    wire        tile_clock_enable;
    wire        tile_reset_n;
    wire        load_stop;
    wire [7:0]  coef_we;
    wire [7:0]  coef_swap;
    wire [3:0]  coef_addr;
    wire [15:0] coef_data;

    dem_power_seq u_power_seq (
        .clk(sclk_root),
        .rst(sclk_rst),
        .pmic_dem_good(pmic_dem_good),
        .power_request_seen(power_request_seen),
        .result_done(result_done),
        .result_abandoned(result_abandoned),
        .walk_request(walk_request),
        .walk_channel(walk_channel),
        .serve_pending(serve_pending),
        .pmic_enable(pmic_enable),
        .tile_clock_enable(tile_clock_enable),
        .tile_reset_n(tile_reset_n),
        .load_enable(load_enable),
        .load_stop(load_stop),
        .clamp_open(clamp_open),
        .state(sequencer_state),
        .fault(fault),
        .tiles_on(tiles_on),
        .event_pmic_fail(event_pmic_fail),
        .event_power_up_done(event_power_up_done),
        .event_power_down_done(event_power_down_done)
    );

    dem_coef_loader #(
        .TAPS(TAPS)
    ) u_loader (
        .clk(sclk_root),
        .rst(sclk_rst),
        .store(store_contents),
        .request(loader_request),
        .channel(loader_channel),
        .busy(loader_busy),
        .busy_channels(loader_busy_channels),
        .grant_seen(grant_seen),
        .pclk_reset_seen(pclk_reset_seen),
        .pending_seen(pending_seen),
        .load_enable(load_enable),
        .load_stop(load_stop),
        .walk_request(walk_request),
        .walk_channel(walk_channel),
        .serve_pending(serve_pending),
        .tiles_in_reset(!tile_reset_n),
        .result_done(result_done),
        .result_abandoned(result_abandoned),
        .loaded(loaded),
        .coef_we(coef_we),
        .coef_swap(coef_swap),
        .coef_addr(coef_addr),
        .coef_data(coef_data)
    );

    // The reset synchronizer output forces pmic_dem_en low and closes every clamp before sclk
    // has run. In test_mode the enable is held high so that shifting never switches the rail.
    assign pmic_dem_en = test_mode || (pmic_enable && !sclk_rst);

    wire       dac_gate = test_mode ? pmic_dem_good : !sclk_rst;
    wire [7:0] dac_open = clamp_open & {8{dac_gate}};
    wire       scan_open = test_mode && pmic_dem_good;

    // top scan chains are stitched in the layout
    assign scan_out[17:16] = 2'b00;

    // channel 0
    wire [15:0] sample_q_ch0;
    wire        tile_clk_ch0;
    wire [14:0] tile_en_ch0;
    wire [11:0] tile_lsb_ch0;
    wire [1:0]  tile_scan_ch0;
    wire [14:0] clamped_en_ch0;
    wire [11:0] clamped_lsb_ch0;

    dem_port_reg #(
        .WIDTH(16)
    ) u_sample_reg_ch0 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d(sample_ch0),
        .q(sample_q_ch0)
    );

    dem_clock_gate u_tile_gate0 (
        .clk(sclk_root),
        .enable(tile_clock_enable),
        .test_enable(scan_en),
        .gated_clk(tile_clk_ch0)
    );

    dem_tile u_tile0 (
        .sclk(tile_clk_ch0),
        .rst_n(tile_reset_n),
        .sample(sample_q_ch0),
        .coef_we(coef_we[0]),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_swap(coef_swap[0]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[1:0]),
        .scan_out(tile_scan_ch0),
        .element_en(tile_en_ch0),
        .lsb(tile_lsb_ch0)
    );

    dem_clamp u_clamp0 (
        .tile_element_en(tile_en_ch0),
        .tile_lsb(tile_lsb_ch0),
        .tile_scan_out(tile_scan_ch0),
        .dac_open(dac_open[0]),
        .scan_open(scan_open),
        .element_en(clamped_en_ch0),
        .lsb(clamped_lsb_ch0),
        .scan_out(scan_out[1:0])
    );

    dem_port_reg #(
        .WIDTH(27)
    ) u_dac_reg_ch0 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d({clamped_lsb_ch0, clamped_en_ch0}),
        .q({dac_lsb_ch0, dac_en_ch0})
    );

    // channel 1
    wire [15:0] sample_q_ch1;
    wire        tile_clk_ch1;
    wire [14:0] tile_en_ch1;
    wire [11:0] tile_lsb_ch1;
    wire [1:0]  tile_scan_ch1;
    wire [14:0] clamped_en_ch1;
    wire [11:0] clamped_lsb_ch1;

    dem_port_reg #(
        .WIDTH(16)
    ) u_sample_reg_ch1 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d(sample_ch1),
        .q(sample_q_ch1)
    );

    dem_clock_gate u_tile_gate1 (
        .clk(sclk_root),
        .enable(tile_clock_enable),
        .test_enable(scan_en),
        .gated_clk(tile_clk_ch1)
    );

    dem_tile u_tile1 (
        .sclk(tile_clk_ch1),
        .rst_n(tile_reset_n),
        .sample(sample_q_ch1),
        .coef_we(coef_we[1]),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_swap(coef_swap[1]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[3:2]),
        .scan_out(tile_scan_ch1),
        .element_en(tile_en_ch1),
        .lsb(tile_lsb_ch1)
    );

    dem_clamp u_clamp1 (
        .tile_element_en(tile_en_ch1),
        .tile_lsb(tile_lsb_ch1),
        .tile_scan_out(tile_scan_ch1),
        .dac_open(dac_open[1]),
        .scan_open(scan_open),
        .element_en(clamped_en_ch1),
        .lsb(clamped_lsb_ch1),
        .scan_out(scan_out[3:2])
    );

    dem_port_reg #(
        .WIDTH(27)
    ) u_dac_reg_ch1 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d({clamped_lsb_ch1, clamped_en_ch1}),
        .q({dac_lsb_ch1, dac_en_ch1})
    );

    // channel 2
    wire [15:0] sample_q_ch2;
    wire        tile_clk_ch2;
    wire [14:0] tile_en_ch2;
    wire [11:0] tile_lsb_ch2;
    wire [1:0]  tile_scan_ch2;
    wire [14:0] clamped_en_ch2;
    wire [11:0] clamped_lsb_ch2;

    dem_port_reg #(
        .WIDTH(16)
    ) u_sample_reg_ch2 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d(sample_ch2),
        .q(sample_q_ch2)
    );

    dem_clock_gate u_tile_gate2 (
        .clk(sclk_root),
        .enable(tile_clock_enable),
        .test_enable(scan_en),
        .gated_clk(tile_clk_ch2)
    );

    dem_tile u_tile2 (
        .sclk(tile_clk_ch2),
        .rst_n(tile_reset_n),
        .sample(sample_q_ch2),
        .coef_we(coef_we[2]),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_swap(coef_swap[2]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[5:4]),
        .scan_out(tile_scan_ch2),
        .element_en(tile_en_ch2),
        .lsb(tile_lsb_ch2)
    );

    dem_clamp u_clamp2 (
        .tile_element_en(tile_en_ch2),
        .tile_lsb(tile_lsb_ch2),
        .tile_scan_out(tile_scan_ch2),
        .dac_open(dac_open[2]),
        .scan_open(scan_open),
        .element_en(clamped_en_ch2),
        .lsb(clamped_lsb_ch2),
        .scan_out(scan_out[5:4])
    );

    dem_port_reg #(
        .WIDTH(27)
    ) u_dac_reg_ch2 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d({clamped_lsb_ch2, clamped_en_ch2}),
        .q({dac_lsb_ch2, dac_en_ch2})
    );

    // channel 3
    wire [15:0] sample_q_ch3;
    wire        tile_clk_ch3;
    wire [14:0] tile_en_ch3;
    wire [11:0] tile_lsb_ch3;
    wire [1:0]  tile_scan_ch3;
    wire [14:0] clamped_en_ch3;
    wire [11:0] clamped_lsb_ch3;

    dem_port_reg #(
        .WIDTH(16)
    ) u_sample_reg_ch3 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d(sample_ch3),
        .q(sample_q_ch3)
    );

    dem_clock_gate u_tile_gate3 (
        .clk(sclk_root),
        .enable(tile_clock_enable),
        .test_enable(scan_en),
        .gated_clk(tile_clk_ch3)
    );

    dem_tile u_tile3 (
        .sclk(tile_clk_ch3),
        .rst_n(tile_reset_n),
        .sample(sample_q_ch3),
        .coef_we(coef_we[3]),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_swap(coef_swap[3]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:6]),
        .scan_out(tile_scan_ch3),
        .element_en(tile_en_ch3),
        .lsb(tile_lsb_ch3)
    );

    dem_clamp u_clamp3 (
        .tile_element_en(tile_en_ch3),
        .tile_lsb(tile_lsb_ch3),
        .tile_scan_out(tile_scan_ch3),
        .dac_open(dac_open[3]),
        .scan_open(scan_open),
        .element_en(clamped_en_ch3),
        .lsb(clamped_lsb_ch3),
        .scan_out(scan_out[7:6])
    );

    dem_port_reg #(
        .WIDTH(27)
    ) u_dac_reg_ch3 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d({clamped_lsb_ch3, clamped_en_ch3}),
        .q({dac_lsb_ch3, dac_en_ch3})
    );

    // channel 4
    wire [15:0] sample_q_ch4;
    wire        tile_clk_ch4;
    wire [14:0] tile_en_ch4;
    wire [11:0] tile_lsb_ch4;
    wire [1:0]  tile_scan_ch4;
    wire [14:0] clamped_en_ch4;
    wire [11:0] clamped_lsb_ch4;

    dem_port_reg #(
        .WIDTH(16)
    ) u_sample_reg_ch4 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d(sample_ch4),
        .q(sample_q_ch4)
    );

    dem_clock_gate u_tile_gate4 (
        .clk(sclk_root),
        .enable(tile_clock_enable),
        .test_enable(scan_en),
        .gated_clk(tile_clk_ch4)
    );

    dem_tile u_tile4 (
        .sclk(tile_clk_ch4),
        .rst_n(tile_reset_n),
        .sample(sample_q_ch4),
        .coef_we(coef_we[4]),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_swap(coef_swap[4]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[9:8]),
        .scan_out(tile_scan_ch4),
        .element_en(tile_en_ch4),
        .lsb(tile_lsb_ch4)
    );

    dem_clamp u_clamp4 (
        .tile_element_en(tile_en_ch4),
        .tile_lsb(tile_lsb_ch4),
        .tile_scan_out(tile_scan_ch4),
        .dac_open(dac_open[4]),
        .scan_open(scan_open),
        .element_en(clamped_en_ch4),
        .lsb(clamped_lsb_ch4),
        .scan_out(scan_out[9:8])
    );

    dem_port_reg #(
        .WIDTH(27)
    ) u_dac_reg_ch4 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d({clamped_lsb_ch4, clamped_en_ch4}),
        .q({dac_lsb_ch4, dac_en_ch4})
    );

    // channel 5
    wire [15:0] sample_q_ch5;
    wire        tile_clk_ch5;
    wire [14:0] tile_en_ch5;
    wire [11:0] tile_lsb_ch5;
    wire [1:0]  tile_scan_ch5;
    wire [14:0] clamped_en_ch5;
    wire [11:0] clamped_lsb_ch5;

    dem_port_reg #(
        .WIDTH(16)
    ) u_sample_reg_ch5 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d(sample_ch5),
        .q(sample_q_ch5)
    );

    dem_clock_gate u_tile_gate5 (
        .clk(sclk_root),
        .enable(tile_clock_enable),
        .test_enable(scan_en),
        .gated_clk(tile_clk_ch5)
    );

    dem_tile u_tile5 (
        .sclk(tile_clk_ch5),
        .rst_n(tile_reset_n),
        .sample(sample_q_ch5),
        .coef_we(coef_we[5]),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_swap(coef_swap[5]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[11:10]),
        .scan_out(tile_scan_ch5),
        .element_en(tile_en_ch5),
        .lsb(tile_lsb_ch5)
    );

    dem_clamp u_clamp5 (
        .tile_element_en(tile_en_ch5),
        .tile_lsb(tile_lsb_ch5),
        .tile_scan_out(tile_scan_ch5),
        .dac_open(dac_open[5]),
        .scan_open(scan_open),
        .element_en(clamped_en_ch5),
        .lsb(clamped_lsb_ch5),
        .scan_out(scan_out[11:10])
    );

    dem_port_reg #(
        .WIDTH(27)
    ) u_dac_reg_ch5 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d({clamped_lsb_ch5, clamped_en_ch5}),
        .q({dac_lsb_ch5, dac_en_ch5})
    );

    // channel 6
    wire [15:0] sample_q_ch6;
    wire        tile_clk_ch6;
    wire [14:0] tile_en_ch6;
    wire [11:0] tile_lsb_ch6;
    wire [1:0]  tile_scan_ch6;
    wire [14:0] clamped_en_ch6;
    wire [11:0] clamped_lsb_ch6;

    dem_port_reg #(
        .WIDTH(16)
    ) u_sample_reg_ch6 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d(sample_ch6),
        .q(sample_q_ch6)
    );

    dem_clock_gate u_tile_gate6 (
        .clk(sclk_root),
        .enable(tile_clock_enable),
        .test_enable(scan_en),
        .gated_clk(tile_clk_ch6)
    );

    dem_tile u_tile6 (
        .sclk(tile_clk_ch6),
        .rst_n(tile_reset_n),
        .sample(sample_q_ch6),
        .coef_we(coef_we[6]),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_swap(coef_swap[6]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[13:12]),
        .scan_out(tile_scan_ch6),
        .element_en(tile_en_ch6),
        .lsb(tile_lsb_ch6)
    );

    dem_clamp u_clamp6 (
        .tile_element_en(tile_en_ch6),
        .tile_lsb(tile_lsb_ch6),
        .tile_scan_out(tile_scan_ch6),
        .dac_open(dac_open[6]),
        .scan_open(scan_open),
        .element_en(clamped_en_ch6),
        .lsb(clamped_lsb_ch6),
        .scan_out(scan_out[13:12])
    );

    dem_port_reg #(
        .WIDTH(27)
    ) u_dac_reg_ch6 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d({clamped_lsb_ch6, clamped_en_ch6}),
        .q({dac_lsb_ch6, dac_en_ch6})
    );

    // channel 7
    wire [15:0] sample_q_ch7;
    wire        tile_clk_ch7;
    wire [14:0] tile_en_ch7;
    wire [11:0] tile_lsb_ch7;
    wire [1:0]  tile_scan_ch7;
    wire [14:0] clamped_en_ch7;
    wire [11:0] clamped_lsb_ch7;

    dem_port_reg #(
        .WIDTH(16)
    ) u_sample_reg_ch7 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d(sample_ch7),
        .q(sample_q_ch7)
    );

    dem_clock_gate u_tile_gate7 (
        .clk(sclk_root),
        .enable(tile_clock_enable),
        .test_enable(scan_en),
        .gated_clk(tile_clk_ch7)
    );

    dem_tile u_tile7 (
        .sclk(tile_clk_ch7),
        .rst_n(tile_reset_n),
        .sample(sample_q_ch7),
        .coef_we(coef_we[7]),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_swap(coef_swap[7]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[15:14]),
        .scan_out(tile_scan_ch7),
        .element_en(tile_en_ch7),
        .lsb(tile_lsb_ch7)
    );

    dem_clamp u_clamp7 (
        .tile_element_en(tile_en_ch7),
        .tile_lsb(tile_lsb_ch7),
        .tile_scan_out(tile_scan_ch7),
        .dac_open(dac_open[7]),
        .scan_open(scan_open),
        .element_en(clamped_en_ch7),
        .lsb(clamped_lsb_ch7),
        .scan_out(scan_out[15:14])
    );

    dem_port_reg #(
        .WIDTH(27)
    ) u_dac_reg_ch7 (
        .clk(sclk_root),
        .rst(sclk_rst),
        .d({clamped_lsb_ch7, clamped_en_ch7}),
        .q({dac_lsb_ch7, dac_en_ch7})
    );

endmodule
