// Stage V, which ranks the elements and registers the new decision.
// Each pair's order is resolved on equal cost by its priority bit for all three
// comparisons of stage C, and the newest decision of the two elements then picks one
// of them. An element's rank is the number of elements ordered before it, and it is
// turned on when its rank is below the code k of its sample.
module dem_rank_select (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [314:0]  less,
    input  wire [314:0]  equal,
    input  wire [104:0]  priority_bits,
    input  wire [3:0]    code,
    output reg  [14:0]   decision
);

    function integer pair_index;
        input integer i;
        input integer j;
        begin
            pair_index = i * 15 - (i * (i + 1)) / 2 + (j - i - 1);
        end
    endfunction

    // order of each pair, i before j
    wire [104:0] ahead;

    genvar i;
    genvar j;

    generate
        for (i = 0; i < 14; i = i + 1) begin : g_row
            for (j = i + 1; j < 15; j = j + 1) begin : g_pair
                localparam P = pair_index(i, j);

                // Ties are resolved before the choice, because the priority and
                // comparison registers settle long before the decision fan-out does.
                wire [2:0] resolved = less[3*P +: 3] | (equal[3*P +: 3] & {3{priority_bits[P]}});

                assign ahead[P] = (decision[i] == decision[j]) ? resolved[0] :
                                   decision[i] ? resolved[1] : resolved[2];
            end
        end
    endgenerate

    // ranks and new decision
    reg  [3:0]  rank;
    reg  [14:0] decision_next;
    integer     e;
    integer     m;

    always @* begin
        for (e = 0; e < 15; e = e + 1) begin
            rank = 4'd0;
            for (m = 0; m < 15; m = m + 1) begin
                if (m < e)
                    rank = rank + {3'd0, ahead[pair_index(m, e)]};
                else if (m > e)
                    rank = rank + {3'd0, ~ahead[pair_index(e, m)]};
            end
            decision_next[e] = rank < code;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            decision <= 15'd0;
        else
            decision <= decision_next;
    end

endmodule
