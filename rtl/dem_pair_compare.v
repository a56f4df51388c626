// Stage C, the all-pairs magnitude compare of the element costs.
// The previous decision picks each element's cost without h_1 (P) and with it (P + h_1)
// from the four sums of stage Q, with no adder in the way. For every pair i < j we then
// register three signed comparisons, as less-than and equal: P_i against P_j,
// P_i + h_1 against P_j, and P_i against P_j + h_1. Stage V picks one of them once the
// newest decision is known.
module dem_pair_compare #(
    parameter WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire [14:0]          decision,
    input  wire [15*WIDTH-1:0]  sum_base,
    input  wire [15*WIDTH-1:0]  sum_h1,
    input  wire [15*WIDTH-1:0]  sum_h2,
    input  wire [15*WIDTH-1:0]  sum_h12,
    output wire [314:0]         less,
    output wire [314:0]         equal
);

    // pairs i < j are numbered row by row
    function integer pair_index;
        input integer i;
        input integer j;
        begin
            pair_index = i * 15 - (i * (i + 1)) / 2 + (j - i - 1);
        end
    endfunction

    // costs picked by the previous decision
    wire [15*WIDTH-1:0] cost;
    wire [15*WIDTH-1:0] cost_h1;

    genvar i;
    genvar j;

    generate
        for (i = 0; i < 15; i = i + 1) begin : g_pick
            assign cost[WIDTH*i +: WIDTH] = decision[i] ? sum_h2[WIDTH*i +: WIDTH] : sum_base[WIDTH*i +: WIDTH];
            assign cost_h1[WIDTH*i +: WIDTH] = decision[i] ? sum_h12[WIDTH*i +: WIDTH] : sum_h1[WIDTH*i +: WIDTH];
        end
    endgenerate

    // three comparisons per pair
    generate
        for (i = 0; i < 14; i = i + 1) begin : g_row
            for (j = i + 1; j < 15; j = j + 1) begin : g_pair
                localparam P = pair_index(i, j);

                wire signed [WIDTH-1:0] cost_i = cost[WIDTH*i +: WIDTH];
                wire signed [WIDTH-1:0] cost_j = cost[WIDTH*j +: WIDTH];
                wire signed [WIDTH-1:0] cost_i_h1 = cost_h1[WIDTH*i +: WIDTH];
                wire signed [WIDTH-1:0] cost_j_h1 = cost_h1[WIDTH*j +: WIDTH];

                reg [2:0] pair_less;
                reg [2:0] pair_equal;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        pair_less <= 3'b000;
                        pair_equal <= 3'b000;
                    end else begin
                        pair_less[0] <= cost_i < cost_j;
                        pair_less[1] <= cost_i_h1 < cost_j;
                        pair_less[2] <= cost_i < cost_j_h1;
                        pair_equal[0] <= cost_i == cost_j;
                        pair_equal[1] <= cost_i_h1 == cost_j;
                        pair_equal[2] <= cost_i == cost_j_h1;
                    end
                end

                assign less[3*P +: 3] = pair_less;
                assign equal[3*P +: 3] = pair_equal;
            end
        end
    endgenerate

endmodule
