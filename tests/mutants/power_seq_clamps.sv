// A DAC clamp of dem_top opens only on a tile whose last clock edge had its reset released
module power_seq_clamps #(
    parameter OFF_CYCLES = 2048,
    parameter SETTLE_CYCLES = 512,
    parameter TILE_RESET_CYCLES = 16,
    parameter LATENCY_CYCLES = 8
) (
    input wire clk,
    input wire rst,
    input wire pmic_dem_good,
    input wire power_request_seen,
    input wire result_done,
    input wire result_abandoned
);

    wire       walk_request;
    wire [2:0] walk_channel;
    wire       serve_pending;
    wire       pmic_enable;
    wire       tile_clock_enable;
    wire       tile_reset_n;
    wire       load_enable;
    wire       load_stop;
    wire [7:0] clamp_open;
    wire [3:0] state;
    wire       fault;
    wire       tiles_on;
    wire       event_pmic_fail;
    wire       event_power_up_done;
    wire       event_power_down_done;

    dem_power_seq #(
        .OFF_CYCLES(OFF_CYCLES),
        .SETTLE_CYCLES(SETTLE_CYCLES),
        .TILE_RESET_CYCLES(TILE_RESET_CYCLES),
        .LATENCY_CYCLES(LATENCY_CYCLES)
    ) u_seq (
        .clk(clk),
        .rst(rst),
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
        .state(state),
        .fault(fault),
        .tiles_on(tiles_on),
        .event_pmic_fail(event_pmic_fail),
        .event_power_up_done(event_power_up_done),
        .event_power_down_done(event_power_down_done)
    );

    // What the tiles saw at this edge: clock enabled and reset released
    reg started = 1'b0;
    reg tile_edge_released;

    always @(posedge clk) begin
        started <= 1'b1;
        tile_edge_released <= tile_clock_enable && tile_reset_n;
    end

    always @(*) begin
        if (!started) begin
            assume (rst);
        end else begin
            assert (clamp_open == 8'h00 || tile_edge_released);
            cover (clamp_open == 8'hff);
        end
    end

endmodule
