// Crossings between the pclk and sclk halves of the top.
// The pclk half grants the loader's request for a channel's store between APB transfers and
// keeps the request's channel, the LOAD pending mask and the busy wait after its reset. The
// sclk half sees the grant, the pending mask, POWER_REQ and the pclk reset state through
// synchronizers. Status and events go back as one held word with a toggle handshake, so that
// pclk never captures a word while it changes.
module dem_cdc (
    input  wire        pclk,
    input  wire        pclk_rst,
    input  wire        bus_access,
    input  wire        power_request,
    input  wire [7:0]  load_set,
    output reg  [7:0]  pending,
    output wire        grant_hold,
    output wire [2:0]  hold_channel,
    output reg         store_ready,
    output wire        pmic_good_pclk,
    output reg  [21:0] status,
    output wire        event_valid,
    output wire [4:0]  event_flags,
    output wire [7:0]  event_done,
    output wire [7:0]  event_abandoned,

    input  wire        sclk,
    input  wire        sclk_rst,
    input  wire        pmic_dem_good,
    input  wire        loader_request,
    input  wire [2:0]  loader_channel,
    input  wire        loader_busy,
    input  wire        load_enable,
    output wire        grant_seen,
    output wire        pclk_reset_seen,
    output wire [7:0]  pending_seen,
    output wire        power_request_seen,
    input  wire [21:0] status_live,
    input  wire        event_pmic_fail,
    input  wire        event_power_up_done,
    input  wire        event_power_down_done,
    input  wire        result_done,
    input  wire        result_abandoned,
    input  wire [2:0]  result_channel
);

    // held status word and events, from sclk
    reg        status_toggle;
    reg [21:0] hold_status;
    reg [20:0] hold_events;

    // pclk synchronizers
    wire request_seen;
    wire busy_seen;
    wire load_enable_seen;
    wire toggle_seen;
    wire sclk_reset_seen;

    dem_sync u_request_sync (
        .clk(pclk),
        .rst(pclk_rst),
        .d(loader_request),
        .q(request_seen)
    );

    // Resets to busy, so that after presetn nothing is granted before the loader is seen idle.
    dem_sync #(
        .RESET_VALUE(1'b1)
    ) u_busy_sync (
        .clk(pclk),
        .rst(pclk_rst),
        .d(loader_busy),
        .q(busy_seen)
    );

    dem_sync u_load_enable_sync (
        .clk(pclk),
        .rst(pclk_rst),
        .d(load_enable),
        .q(load_enable_seen)
    );

    dem_sync u_good_pclk_sync (
        .clk(pclk),
        .rst(pclk_rst),
        .d(pmic_dem_good),
        .q(pmic_good_pclk)
    );

    dem_sync u_sclk_reset_seen_sync (
        .clk(pclk),
        .rst(pclk_rst),
        .d(sclk_rst),
        .q(sclk_reset_seen)
    );

    dem_sync u_toggle_sync (
        .clk(pclk),
        .rst(pclk_rst),
        .d(status_toggle),
        .q(toggle_seen)
    );

    // grant
    reg       grant;
    reg       channel_valid;
    reg [2:0] request_channel;

    wire request_open = request_seen && !grant;
    wire grant_set = request_open && channel_valid && store_ready && !bus_access;

    always @(posedge pclk) begin
        if (pclk_rst) begin
            grant <= 1'b0;
            channel_valid <= 1'b0;
            request_channel <= 3'd0;
        end else begin
            channel_valid <= request_open;
            if (request_open)
                request_channel <= loader_channel;
            if (grant_set)
                grant <= 1'b1;
            else if (!request_seen)
                grant <= 1'b0;
        end
    end

    assign grant_hold = grant || grant_set;
    assign hold_channel = request_channel;

    always @(posedge pclk) begin
        if (pclk_rst)
            store_ready <= 1'b0;
        else if (!busy_seen)
            store_ready <= 1'b1;
    end

    // LOAD pending mask
    wire [7:0] granted_mask = grant_set ? (8'h01 << request_channel) : 8'h00;

    always @(posedge pclk) begin
        if (pclk_rst || !load_enable_seen)
            pending <= 8'h00;
        else
            pending <= (pending & ~granted_mask) | load_set;
    end

    // status capture, with reset values while sclk is held in reset
    reg  status_ack;
    wire capture = toggle_seen != status_ack;

    always @(posedge pclk) begin
        if (pclk_rst) begin
            status_ack <= 1'b0;
            status <= 22'h000000;
        end else begin
            if (capture)
                status_ack <= toggle_seen;
            if (sclk_reset_seen)
                status <= 22'h000000;
            else if (capture)
                status <= hold_status;
        end
    end

    assign event_valid = capture;
    assign event_flags = hold_events[4:0];
    assign event_done = hold_events[12:5];
    assign event_abandoned = hold_events[20:13];

    // sclk synchronizers
    wire ack_seen;

    // Resets to granted, so that after srst_n the loader waits for a grant left over from
    // before the reset to end.
    dem_sync #(
        .RESET_VALUE(1'b1)
    ) u_grant_sync (
        .clk(sclk),
        .rst(sclk_rst),
        .d(grant),
        .q(grant_seen)
    );

    dem_sync #(
        .RESET_VALUE(1'b1)
    ) u_pclk_reset_seen_sync (
        .clk(sclk),
        .rst(sclk_rst),
        .d(pclk_rst),
        .q(pclk_reset_seen)
    );

    dem_sync u_power_sync (
        .clk(sclk),
        .rst(sclk_rst),
        .d(power_request),
        .q(power_request_seen)
    );

    dem_sync #(
        .RESET_VALUE(1'b1)
    ) u_ack_sync (
        .clk(sclk),
        .rst(sclk_rst),
        .d(status_ack),
        .q(ack_seen)
    );

    genvar i;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_pending
            dem_sync u_pending_sync (
                .clk(sclk),
                .rst(sclk_rst),
                .d(pending[i]),
                .q(pending_seen[i])
            );
        end
    endgenerate

    // event accumulation, latest result per channel
    reg  [4:0] flags_acc;
    reg  [7:0] done_acc;
    reg  [7:0] abandoned_acc;

    wire [7:0] result_mask = 8'h01 << result_channel;
    wire [7:0] new_done = result_done ? result_mask : 8'h00;
    wire [7:0] new_abandoned = result_abandoned ? result_mask : 8'h00;
    wire [4:0] new_flags = {result_done, event_power_down_done, event_power_up_done, result_abandoned, event_pmic_fail};

    wire [4:0] flags_next = flags_acc | new_flags;
    wire [7:0] done_next = (done_acc & ~new_abandoned) | new_done;
    wire [7:0] abandoned_next = (abandoned_acc & ~new_done) | new_abandoned;
    wire [20:0] events_next = {abandoned_next, done_next, flags_next};

    // The held word is reloaded whenever pclk has taken the last one. After srst_n it is reset,
    // and so is everything it copies, so its bits cannot change under a pclk capture until the
    // sequencer leaves OFF_WAIT. The acknowledge synchronizer resets to the opposite of the
    // toggle, so the first load after the reset waits until pclk has answered any earlier word.
    wire hold_load = ack_seen == status_toggle;

    // While the pclk half is in reset it captures nothing, so the held status simply follows
    // the live one. Events seen then are dropped, since the pclk registers that would show
    // them are cleared.
    always @(posedge sclk) begin
        if (sclk_rst) begin
            status_toggle <= 1'b0;
            hold_status <= 22'h000000;
            hold_events <= 21'h000000;
            flags_acc <= 5'h00;
            done_acc <= 8'h00;
            abandoned_acc <= 8'h00;
        end else if (pclk_reset_seen) begin
            hold_status <= status_live;
            hold_events <= 21'h000000;
            flags_acc <= 5'h00;
            done_acc <= 8'h00;
            abandoned_acc <= 8'h00;
        end else if (hold_load) begin
            status_toggle <= !status_toggle;
            hold_status <= status_live;
            hold_events <= events_next;
            flags_acc <= 5'h00;
            done_acc <= 8'h00;
            abandoned_acc <= 8'h00;
        end else begin
            flags_acc <= flags_next;
            done_acc <= done_next;
            abandoned_acc <= abandoned_next;
        end
    end

endmodule
