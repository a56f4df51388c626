// APB4 slave: control, status, interrupt and load registers, and the store's bus port.
// PRDATA, PREADY and PSLVERR come from registers loaded in the setup phase, because the port
// budgets leave no time for a path from the address to the read data. A store write to a
// granted channel, or any store write before the loader is seen idle after reset, waits with
// PREADY low and is rechecked in every cycle of its access phase. An access left waiting by
// the pclk reset takes its read data in the same way, unless the reset cut it.
module dem_apb_slave #(
    parameter TAPS = 10
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    // byte offset, upper data half and upper lanes carry no register bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0] prdata,
    output wire        pready,
    output reg         pslverr,
    output reg         irq,
    output reg         power_request,
    output wire [7:0]  load_set,
    input  wire [7:0]  load_pending,
    output wire        store_write,
    output wire [2:0]  store_channel,
    output wire [3:0]  store_addr,
    output wire [15:0] store_data,
    output wire [1:0]  store_strobe,
    input  wire [15:0] store_read_data,
    input  wire        store_ready,
    input  wire        grant_hold,
    input  wire [2:0]  hold_channel,
    input  wire [21:0] status,
    input  wire        pmic_good,
    input  wire        event_valid,
    input  wire [4:0]  event_flags,
    input  wire [7:0]  event_done,
    input  wire [7:0]  event_abandoned
);

    // address decode
    wire [9:0] word = paddr[11:2];
    wire       is_ctrl = word == 10'h000;
    wire       is_status = word == 10'h001;
    wire       is_irq_status = word == 10'h002;
    wire       is_irq_enable = word == 10'h003;
    wire       is_load = word == 10'h004;
    wire       is_abandoned = word == 10'h005;

    wire       coef_region = paddr[11:10] == 2'b00 && paddr[9] != paddr[8];
    wire [3:0] coef_word = paddr[5:2];
    wire       is_coef = coef_region && (coef_word < TAPS || coef_word == 4'd15);

    wire mapped = is_ctrl || is_status || is_irq_status || is_irq_enable || is_load || is_abandoned
               || is_coef;

    assign store_channel = {paddr[9], paddr[7:6]};
    assign store_addr = coef_word;
    assign store_data = pwdata[15:0];
    assign store_strobe = pstrb[1:0];

    // transfer phases
    reg  ready;
    reg  reset_cut;
    reg  reset_before;
    wire setup = psel && !penable;
    wire waiting = psel && penable && !ready;
    wire done = psel && penable && ready;
    wire write_done = done && pwrite && mapped && !reset_cut;
    wire blocked = pwrite && is_coef && (!store_ready || (grant_hold && hold_channel == store_channel));

    assign pready = ready && !rst;

    // read data
    reg  [4:0]  irq_status;
    reg  [4:0]  irq_enable;
    reg  [7:0]  abandoned;
    reg  [23:0] read_value;
    reg  [23:0] read_data;

    assign prdata = {8'h00, read_data};

    always @(*) begin
        read_value = 24'h000000;
        if (is_ctrl)
            read_value[0] = power_request;
        if (is_status)
            read_value = {status[21:6], 1'b0, status[5], pmic_good, status[4:0]};
        if (is_irq_status)
            read_value[4:0] = irq_status;
        if (is_irq_enable)
            read_value[4:0] = irq_enable;
        if (is_load)
            read_value[7:0] = load_pending;
        if (is_abandoned)
            read_value[7:0] = abandoned;
        if (is_coef)
            read_value[15:0] = store_read_data;
    end

    // A transfer that is under way at the first edge of a reset is finished after the reset
    // with no effect, while one that starts during the reset completes normally.
    always @(posedge clk) begin
        reset_before <= rst;
        if (rst)
            reset_cut <= psel && (reset_cut || !reset_before);
        else if (done)
            reset_cut <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            read_data <= 24'h000000;
            pslverr <= 1'b0;
        end else begin
            ready <= (setup || waiting) && !blocked;
            if (setup || waiting) begin
                read_data <= (pwrite || reset_cut) ? 24'h000000 : read_value;
                pslverr <= !mapped && !reset_cut;
            end else if (done) begin
                read_data <= 24'h000000;
                pslverr <= 1'b0;
            end
        end
    end

    // register writes
    wire       lane0 = pstrb[0];
    wire [4:0] irq_clear = (write_done && is_irq_status && lane0) ? pwdata[4:0] : 5'h00;
    wire [7:0] abandoned_clear = (write_done && is_abandoned && lane0) ? pwdata[7:0] : 8'h00;
    wire [4:0] irq_set = event_valid ? event_flags : 5'h00;
    wire [7:0] abandoned_set = event_valid ? event_abandoned : 8'h00;
    wire [7:0] abandoned_end = event_valid ? event_done : 8'h00;

    assign load_set = (write_done && is_load && lane0) ? pwdata[7:0] : 8'h00;
    assign store_write = write_done && is_coef;

    always @(posedge clk) begin
        if (rst) begin
            power_request <= 1'b0;
            irq_enable <= 5'h00;
            irq_status <= 5'h00;
            abandoned <= 8'h00;
            irq <= 1'b0;
        end else begin
            if (write_done && is_ctrl && lane0)
                power_request <= pwdata[0];
            if (write_done && is_irq_enable && lane0)
                irq_enable <= pwdata[4:0];
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            abandoned <= (abandoned & ~abandoned_clear & ~abandoned_end) | abandoned_set;
            irq <= (irq_status & irq_enable) != 5'h00;
        end
    end

endmodule
