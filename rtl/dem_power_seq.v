// Power sequencer of the tiles on sclk: PMIC enable, tile clocks, tile resets and clamps.
// Power-up raises pmic_dem_en, waits for good and a settle count, resets the tiles with their
// clocks on, loads channels 0 to 7 in turn, waits for the pipeline to fill and opens the clamps.
// An abandoned power-up load stops in LOAD_HOLD with the clamps closed until power-down.
// Power-down closes the clamps, resets and stops the tiles and lowers the enable. Every state
// after good was seen watches it, and a fall goes straight to OFF_WAIT with a fault lock.
// Off and settle counts: 2.4 us and 0.6 us of sclk at 850 MHz. A faster speed grade defines its
// own counts in its design description, so that the PMIC sees the same times.
`ifndef DEM_OFF_CYCLES
`define DEM_OFF_CYCLES 2048
`endif
`ifndef DEM_SETTLE_CYCLES
`define DEM_SETTLE_CYCLES 512
`endif

module dem_power_seq #(
    parameter OFF_CYCLES = `DEM_OFF_CYCLES,
    parameter SETTLE_CYCLES = `DEM_SETTLE_CYCLES,
    parameter TILE_RESET_CYCLES = 16,
    parameter LATENCY_CYCLES = 8
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       pmic_dem_good,
    input  wire       power_request_seen,
    input  wire       result_done,
    input  wire       result_abandoned,
    output wire       walk_request,
    output reg  [2:0] walk_channel,
    output wire       serve_pending,
    output reg        pmic_enable,
    output reg        tile_clock_enable,
    output reg        tile_reset_n,
    output reg        load_enable,
    output wire       load_stop,
    output reg  [7:0] clamp_open,
    output reg  [3:0] state,
    output wire       fault,
    output wire       tiles_on,
    output wire       event_pmic_fail,
    output wire       event_power_up_done,
    output wire       event_power_down_done
);

    localparam OFF_WAIT   = 4'd0;
    localparam OFF        = 4'd1;
    localparam PMIC_ON    = 4'd2;
    localparam SETTLE     = 4'd3;
    localparam TILE_RESET = 4'd4;
    localparam LOAD       = 4'd5;
    localparam LOAD_HOLD  = 4'd6;
    localparam LATENCY    = 4'd7;
    localparam ON         = 4'd8;
    localparam POWER_DOWN = 4'd9;

    localparam COUNT_BITS = 12;

    // power good
    wire good_seen;

    dem_sync u_good_sync (
        .clk(clk),
        .rst(rst),
        .d(pmic_dem_good),
        .q(good_seen)
    );

    // state counter
    reg [COUNT_BITS-1:0] count;
    reg [COUNT_BITS-1:0] count_last;

    always @(*) begin
        case (state)
            OFF_WAIT:   count_last = OFF_CYCLES - 1;
            SETTLE:     count_last = SETTLE_CYCLES - 1;
            TILE_RESET: count_last = TILE_RESET_CYCLES - 1;
            LATENCY:    count_last = LATENCY_CYCLES - 1;
            POWER_DOWN: count_last = TILE_RESET_CYCLES - 1;
            default:    count_last = {COUNT_BITS{1'b0}};
        endcase
    end

    wire count_done = count == count_last;

    // good is watched from SETTLE on, power-down included
    wire good_watched = state == SETTLE || state == TILE_RESET || state == LOAD || state == LOAD_HOLD
                     || state == LATENCY || state == ON || state == POWER_DOWN;
    wire pmic_fail = good_watched && !good_seen;
    wire tiles_clocked = state == TILE_RESET || state == LOAD || state == LOAD_HOLD || state == LATENCY
                      || state == ON;
    wire walk_last = state == LOAD && result_done && walk_channel == 3'd7;

    // A failure or a power-down that the sequencer takes at the next edge stops a load at that
    // same edge, so that a swap issued then is never reported as done.
    assign load_stop = pmic_fail || (tiles_clocked && !power_request_seen);

    reg       fail_lock;
    reg [3:0] next_state;

    always @(*) begin
        next_state = state;
        if (pmic_fail) begin
            next_state = OFF_WAIT;
        end else if (tiles_clocked && !power_request_seen) begin
            next_state = POWER_DOWN;
        end else begin
            case (state)
                OFF:
                    if (power_request_seen && !fail_lock && !good_seen)
                        next_state = PMIC_ON;
                PMIC_ON:
                    if (!power_request_seen)
                        next_state = OFF_WAIT;
                    else if (good_seen)
                        next_state = SETTLE;
                SETTLE:
                    if (!power_request_seen)
                        next_state = OFF_WAIT;
                    else if (count_done)
                        next_state = TILE_RESET;
                TILE_RESET:
                    if (count_done)
                        next_state = LOAD;
                LOAD:
                    if (result_abandoned)
                        next_state = LOAD_HOLD;
                    else if (walk_last)
                        next_state = LATENCY;
                LATENCY:
                    if (count_done)
                        next_state = ON;
                LOAD_HOLD, ON:
                    next_state = state;
                POWER_DOWN:
                    if (count_done)
                        next_state = OFF_WAIT;
                // OFF_WAIT, and any unused code
                default:
                    if (count_done && !good_seen)
                        next_state = OFF;
            endcase
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= OFF_WAIT;
            count <= {COUNT_BITS{1'b0}};
        end else begin
            state <= next_state;
            if (next_state != state)
                count <= {COUNT_BITS{1'b0}};
            else if (!count_done)
                count <= count + 1'b1;
        end
    end

    // power-up walk over the channels
    always @(posedge clk) begin
        if (rst || state != LOAD)
            walk_channel <= 3'd0;
        else if (result_done)
            walk_channel <= walk_channel + 3'd1;
    end

    assign walk_request = state == LOAD;
    assign serve_pending = state == LATENCY || state == ON;

    // fault lock, cleared by a POWER_REQ of 0
    always @(posedge clk) begin
        if (rst)
            fail_lock <= 1'b0;
        else if (pmic_fail)
            fail_lock <= 1'b1;
        else if (!power_request_seen)
            fail_lock <= 1'b0;
    end

    assign fault = fail_lock || state == LOAD_HOLD;

    // Reported with the state, so that one status word never shows ON with the clamps closed.
    // The clamp enables follow one edge later.
    assign tiles_on = state == ON;

    // outputs, one register after the state
    always @(posedge clk) begin
        if (rst) begin
            pmic_enable <= 1'b0;
            tile_clock_enable <= 1'b0;
            tile_reset_n <= 1'b0;
            load_enable <= 1'b0;
            clamp_open <= 8'h00;
        end else begin
            pmic_enable <= state != OFF_WAIT && state != OFF;
            tile_clock_enable <= tiles_clocked || state == POWER_DOWN;
            tile_reset_n <= state == LOAD || state == LOAD_HOLD || state == LATENCY || state == ON;
            // Taken from the next state, so that a swap can no longer be issued in the cycle
            // after the sequencer leaves, when the tile's reset already hides it.
            load_enable <= next_state == LOAD || next_state == LATENCY || next_state == ON;
            // We keep one clamp enable per channel, placed beside its clamps. The copies are equal
            // by design and must not be merged.
            clamp_open <= {8{state == ON}};
        end
    end

    // events
    assign event_pmic_fail = pmic_fail;
    assign event_power_up_done = state == LATENCY && next_state == ON;
    assign event_power_down_done = state == OFF_WAIT && next_state == OFF;

endmodule
