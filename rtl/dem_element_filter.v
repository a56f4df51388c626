// Stage Q of one element, the part of its cost that is older than two decisions.
// The filter keeps the element's own decision history and adds up the taps h_3 to h_TAPS
// of the decisions that used it. That sum is registered together with its offsets by h_1,
// h_2 and h_1 + h_2, so that stage C only has to pick two of the four. All taps come from
// the active bank of this cycle, so a swap changes every tap of one decision at once.
module dem_element_filter #(
    parameter TAPS = 10,
    parameter WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 decision,
    input  wire [12*TAPS-1:0]   taps,
    input  wire [12:0]          tap_sum,
    output reg  [WIDTH-1:0]     sum_base,
    output reg  [WIDTH-1:0]     sum_h1,
    output reg  [WIDTH-1:0]     sum_h2,
    output reg  [WIDTH-1:0]     sum_h12
);

    localparam DEPTH = TAPS - 3;

    // decision history, oldest at the top
    reg  [DEPTH-1:0] history;

    always @(posedge clk) begin
        if (!rst_n)
            history <= {DEPTH{1'b0}};
        else
            history <= {history[DEPTH-2:0], decision};
    end

    // taps 3 to TAPS of the decisions that used this element
    reg  [WIDTH-1:0] partial;
    reg  [11:0]      tap;
    integer          j;

    always @* begin
        tap = taps[35:24];
        partial = decision ? {{WIDTH-12{tap[11]}}, tap} : {WIDTH{1'b0}};
        for (j = 4; j <= TAPS; j = j + 1) begin
            tap = taps[12*(j-1) +: 12];
            if (history[j-4])
                partial = partial + {{WIDTH-12{tap[11]}}, tap};
        end
    end

    // offsets by the two newest taps
    wire [WIDTH-1:0] h1 = {{WIDTH-12{taps[11]}}, taps[11:0]};
    wire [WIDTH-1:0] h2 = {{WIDTH-12{taps[23]}}, taps[23:12]};
    wire [WIDTH-1:0] h12 = {{WIDTH-13{tap_sum[12]}}, tap_sum};

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_base <= {WIDTH{1'b0}};
            sum_h1 <= {WIDTH{1'b0}};
            sum_h2 <= {WIDTH{1'b0}};
            sum_h12 <= {WIDTH{1'b0}};
        end else begin
            sum_base <= partial;
            sum_h1 <= partial + h1;
            sum_h2 <= partial + h2;
            sum_h12 <= partial + h12;
        end
    end

endmodule
