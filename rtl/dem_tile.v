// One channel of the DEM encoder, driving fifteen unary element enables and twelve LSBs.
// A sample passes S0 and S1, where it is split into the code k and the LSBs, and its
// decision is registered in V two edges later. The selector loop around V is pipelined
// as stages Q (filter sums), C (pair compare) and V (rank and select), each reading the
// decision register directly, so the cost of every decision uses all previous decisions.
module dem_tile #(
    parameter TAPS = 10
) (
    input  wire         sclk,
    input  wire         rst_n,
    input  wire [15:0]  sample,
    input  wire         coef_we,
    input  wire [3:0]   coef_addr,
    input  wire [15:0]  coef_data,
    input  wire         coef_swap,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         test_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]   scan_out,
    output reg  [14:0]  element_en,
    output wire [11:0]  lsb
);

    // Scan chains are stitched after placement, so scan_in, scan_out and test_mode are
    // not connected here.
    assign scan_out = 2'b00;

    // coefficient bank
    wire [12*TAPS-1:0] taps;
    wire [12:0]        tap_sum;
    wire [15:0]        seed;
    wire               load;
    wire               running;

    dem_coef_bank #(
        .TAPS(TAPS)
    ) u_bank (
        .clk(sclk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .coef_we(coef_we),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_swap(coef_swap),
        .taps(taps),
        .tap_sum(tap_sum),
        .seed(seed),
        .load(load),
        .running(running)
    );

    // S0 and S1
    wire [3:0]  code;
    wire [11:0] sample_lsb;

    dem_sample_split u_split (
        .clk(sclk),
        .rst_n(rst_n),
        .running(running),
        .sample(sample),
        .code(code),
        .lsb(sample_lsb)
    );

    // stage Q
    // A cost sums at most TAPS taps of 12 bits, which needs 15 bits up to 8 taps and
    // 16 bits up to 16.
    localparam WIDTH = (TAPS <= 8) ? 15 : 16;

    wire [14:0]         decision;
    wire [15*WIDTH-1:0] sum_base;
    wire [15*WIDTH-1:0] sum_h1;
    wire [15*WIDTH-1:0] sum_h2;
    wire [15*WIDTH-1:0] sum_h12;

    genvar i;

    generate
        for (i = 0; i < 15; i = i + 1) begin : g_element
            dem_element_filter #(
                .TAPS(TAPS),
                .WIDTH(WIDTH)
            ) u_filter (
                .clk(sclk),
                .rst_n(rst_n),
                .decision(decision[i]),
                .taps(taps),
                .tap_sum(tap_sum),
                .sum_base(sum_base[WIDTH*i +: WIDTH]),
                .sum_h1(sum_h1[WIDTH*i +: WIDTH]),
                .sum_h2(sum_h2[WIDTH*i +: WIDTH]),
                .sum_h12(sum_h12[WIDTH*i +: WIDTH])
            );
        end
    endgenerate

    // stage C and tie-break order
    wire [314:0] less;
    wire [314:0] equal;
    wire [104:0] priority_bits;

    dem_pair_compare #(
        .WIDTH(WIDTH)
    ) u_compare (
        .clk(sclk),
        .rst_n(rst_n),
        .decision(decision),
        .sum_base(sum_base),
        .sum_h1(sum_h1),
        .sum_h2(sum_h2),
        .sum_h12(sum_h12),
        .less(less),
        .equal(equal)
    );

    dem_tiebreak u_tiebreak (
        .clk(sclk),
        .rst_n(rst_n),
        .load(load),
        .seed(seed),
        .priority_bits(priority_bits)
    );

    // stage V
    dem_rank_select u_select (
        .clk(sclk),
        .rst_n(rst_n),
        .less(less),
        .equal(equal),
        .priority_bits(priority_bits),
        .code(code),
        .decision(decision)
    );

    // LSBs beside V and O
    dem_lsb_delay u_lsb (
        .clk(sclk),
        .rst_n(rst_n),
        .lsb_in(sample_lsb),
        .lsb_out(lsb)
    );

    // O
    always @(posedge sclk) begin
        if (!rst_n)
            element_en <= 15'd0;
        else
            element_en <= decision;
    end

endmodule
