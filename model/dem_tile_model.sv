// Reference model of one DEM tile, cycle accurate at the tile's ports.
// Every decision turns on the k elements of lowest cost, where the cost of element i is the FIR
// sum of its usage error e_i = 15 v_i - k over the last TAPS decisions, and ties go by a priority
// that the LFSR rotates every decision. We compute the cost from e as written, so the k history
// is kept beside the vector history. The decision registered at edge e takes the bank and the
// LFSR state held after edge e-3.
module dem_tile_model #(
    parameter TAPS = 10
) (
    input  logic        sclk,
    input  logic        rst_n,
    input  logic [15:0] sample,
    input  logic        coef_we,
    input  logic [3:0]  coef_addr,
    input  logic [15:0] coef_data,
    input  logic        coef_swap,
    output logic [14:0] element_en,
    output logic [11:0] lsb
);

    localparam int ELEMENTS = 15;
    localparam logic [15:0] SEED_DEFAULT = 16'hACE1;
    localparam logic [3:0] SEED_ADDR = 4'd15;

    // Bank
    logic signed [11:0] shadow_tap [1:TAPS];
    logic [15:0]        shadow_seed;
    logic signed [11:0] active_tap [1:TAPS];

    // Bank and LFSR as seen by the decisions one and two edges later
    logic signed [11:0] tap_delay1 [1:TAPS];
    logic signed [11:0] tap_delay2 [1:TAPS];
    logic [15:0]        lfsr;
    logic [15:0]        lfsr_delay1;
    logic [15:0]        lfsr_delay2;

    // Pipeline
    logic               running;
    logic [3:0]         s0_k;
    logic [11:0]        s0_lsb;
    logic [3:0]         s1_k;
    logic [11:0]        s1_lsb;
    logic [11:0]        v_lsb;

    // History, index 1 is the decision now in V
    logic [14:0]        v_history [1:TAPS];
    logic [3:0]         k_history [1:TAPS];

    function automatic logic [15:0] seed_fix(input logic [15:0] seed);
        return (seed == 16'd0) ? SEED_DEFAULT : seed;
    endfunction

    function automatic logic [15:0] lfsr_next(input logic [15:0] s);
        return {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]};
    endfunction

    // Cost, rank and the next decision
    int          cost [ELEMENTS];
    int          priority_rank [ELEMENTS];
    int          rank [ELEMENTS];
    int          rotation;
    logic [14:0] decision;

    always_comb begin
        rotation = (lfsr_delay2[3:0] < 4'd15) ? int'(lfsr_delay2[3:0]) : 0;

        for (int i = 0; i < ELEMENTS; i++) begin
            cost[i] = 0;
            for (int j = 1; j <= TAPS; j++) begin
                cost[i] += int'(tap_delay2[j]) * (15 * int'(v_history[j][i]) - int'(k_history[j]));
            end
            priority_rank[i] = (i + ELEMENTS - rotation) % ELEMENTS;
        end

        for (int i = 0; i < ELEMENTS; i++) begin
            rank[i] = 0;
            for (int j = 0; j < ELEMENTS; j++) begin
                if (cost[j] < cost[i] || (cost[j] == cost[i] && priority_rank[j] < priority_rank[i])) begin
                    rank[i]++;
                end
            end
            decision[i] = (rank[i] < int'(s1_k));
        end
    end

    always_ff @(posedge sclk) begin
        if (!rst_n) begin
            for (int j = 1; j <= TAPS; j++) begin
                shadow_tap[j] <= '0;
                active_tap[j] <= '0;
                tap_delay1[j] <= '0;
                tap_delay2[j] <= '0;
                v_history[j]  <= '0;
                k_history[j]  <= '0;
            end
            shadow_seed <= SEED_DEFAULT;
            lfsr        <= SEED_DEFAULT;
            lfsr_delay1 <= SEED_DEFAULT;
            lfsr_delay2 <= SEED_DEFAULT;
            running     <= 1'b0;
            s0_k        <= '0;
            s0_lsb      <= '0;
            s1_k        <= '0;
            s1_lsb      <= '0;
            v_lsb       <= '0;
            element_en  <= '0;
            lsb         <= '0;
        end else begin
            // Shadow writes
            if (coef_we && int'(coef_addr) < TAPS) begin
                shadow_tap[coef_addr + 1] <= coef_data[11:0];
            end
            if (coef_we && coef_addr == SEED_ADDR) begin
                shadow_seed <= coef_data;
            end

            // Swap takes the shadow bank as it was before this edge
            if (coef_swap) begin
                for (int j = 1; j <= TAPS; j++) begin
                    active_tap[j] <= shadow_tap[j];
                end
                lfsr    <= seed_fix(shadow_seed);
                running <= 1'b1;
            end else if (running) begin
                lfsr <= lfsr_next(lfsr);
            end

            for (int j = 1; j <= TAPS; j++) begin
                tap_delay1[j] <= active_tap[j];
                tap_delay2[j] <= tap_delay1[j];
            end
            lfsr_delay1 <= lfsr;
            lfsr_delay2 <= lfsr_delay1;

            // Sample split, held clear while idle
            if (running) begin
                s0_k   <= sample[15:12] ^ 4'b1000;
                s0_lsb <= sample[11:0];
            end
            s1_k   <= s0_k;
            s1_lsb <= s0_lsb;

            // Decision and history
            v_history[1] <= decision;
            k_history[1] <= s1_k;
            for (int j = 2; j <= TAPS; j++) begin
                v_history[j] <= v_history[j - 1];
                k_history[j] <= k_history[j - 1];
            end
            v_lsb <= s1_lsb;

            // Outputs
            element_en <= v_history[1];
            lsb        <= v_lsb;
        end
    end

endmodule
