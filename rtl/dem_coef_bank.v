// Double-buffered coefficient bank, LFSR seed and the idle/run flag.
// The load port writes one shadow word per edge, and a swap copies the whole shadow
// bank into the active bank, together with h_1 + h_2, which stage Q needs every cycle.
// The tile runs from the first swap after reset. Each shadow word and the active bank
// sit behind their own clock gate, and the gates also open while rst_n is low so that
// the synchronous reset reaches those registers.
module dem_coef_bank #(
    parameter TAPS = 10
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 coef_we,
    input  wire [3:0]           coef_addr,
    input  wire [15:0]          coef_data,
    input  wire                 coef_swap,
    output reg  [12*TAPS-1:0]   taps,
    output reg  [12:0]          tap_sum,
    output wire [15:0]          seed,
    output wire                 load,
    output reg                  running
);

    localparam [15:0] DEFAULT_SEED = 16'hACE1;

    // shadow taps
    wire [12*TAPS-1:0] shadow_taps;

    genvar a;

    generate
        for (a = 0; a < TAPS; a = a + 1) begin : g_shadow
            wire word_clk;
            reg  [11:0] word;

            dem_clock_gate u_gate (
                .clk(clk),
                .enable(!rst_n || (coef_we && coef_addr == a)),
                .test_enable(scan_en),
                .gated_clk(word_clk)
            );

            always @(posedge word_clk) begin
                if (!rst_n)
                    word <= 12'd0;
                else
                    word <= coef_data[11:0];
            end

            assign shadow_taps[12*a +: 12] = word;
        end
    endgenerate

    // shadow seed
    wire        seed_clk;
    reg  [15:0] shadow_seed;

    dem_clock_gate u_seed_gate (
        .clk(clk),
        .enable(!rst_n || (coef_we && coef_addr == 4'd15)),
        .test_enable(scan_en),
        .gated_clk(seed_clk)
    );

    always @(posedge seed_clk) begin
        if (!rst_n)
            shadow_seed <= DEFAULT_SEED;
        else
            shadow_seed <= coef_data;
    end

    // A zero seed would stop the LFSR.
    assign seed = (shadow_seed == 16'd0) ? DEFAULT_SEED : shadow_seed;

    // active bank
    wire active_clk;

    assign load = rst_n && coef_swap;

    dem_clock_gate u_active_gate (
        .clk(clk),
        .enable(!rst_n || coef_swap),
        .test_enable(scan_en),
        .gated_clk(active_clk)
    );

    always @(posedge active_clk) begin
        if (!rst_n) begin
            taps <= {12*TAPS{1'b0}};
            tap_sum <= 13'd0;
        end else begin
            taps <= shadow_taps;
            tap_sum <= {shadow_taps[11], shadow_taps[11:0]} + {shadow_taps[23], shadow_taps[23:12]};
        end
    end

    // idle until the first swap
    always @(posedge clk) begin
        if (!rst_n)
            running <= 1'b0;
        else if (coef_swap)
            running <= 1'b1;
    end

endmodule
