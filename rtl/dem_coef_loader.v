// Copies one channel's store into its tile's shadow bank and swaps it in.
// Each load asks the pclk side for the channel's store by request and grant. Once the grant is
// seen through its synchronizer, the store words are taken as held data, one per edge, and
// written to the tile. The swap is issued only if the grant is still seen a full synchronizer
// delay after the last word. Otherwise the load is abandoned and the tile keeps its old bank.
module dem_coef_loader #(
    parameter TAPS = 10,
    parameter LOAD_SYNC_CYCLES = 3
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire [8*(12*TAPS+16)-1:0] store,
    output reg                       request,
    output reg  [2:0]                channel,
    output reg                       busy,
    output wire [7:0]                busy_channels,
    input  wire                      grant_seen,
    input  wire                      pclk_reset_seen,
    input  wire [7:0]                pending_seen,
    input  wire                      load_enable,
    input  wire                      load_stop,
    input  wire                      walk_request,
    input  wire [2:0]                walk_channel,
    input  wire                      serve_pending,
    input  wire                      tiles_in_reset,
    output wire                      result_done,
    output wire                      result_abandoned,
    output reg  [7:0]                loaded,
    output reg  [7:0]                coef_we,
    output reg  [7:0]                coef_swap,
    output reg  [3:0]                coef_addr,
    output reg  [15:0]               coef_data
);

    localparam CHANNEL_BITS = 12 * TAPS + 16;

    localparam IDLE    = 3'd0;
    localparam REQUEST = 3'd1;
    localparam COPY    = 3'd2;
    localparam CHECK   = 3'd3;
    localparam RELEASE = 3'd4;

    reg [2:0] state;
    reg [3:0] word;
    reg [3:0] wait_count;
    reg       swapped;

    // next channel, the sequencer's walk first
    reg [2:0] pending_channel;
    integer   p;

    always @(*) begin
        pending_channel = 3'd0;
        for (p = 7; p >= 0; p = p - 1) begin
            if (pending_seen[p])
                pending_channel = p[2:0];
        end
    end

    wire take_pending = serve_pending && pending_seen != 8'h00;
    wire cancel = pclk_reset_seen || !load_enable || load_stop;
    wire start = state == IDLE && (walk_request || take_pending) && !cancel && !grant_seen;
    wire [2:0] start_channel = walk_request ? walk_channel : pending_channel;

    // store word, held by the grant while it is read
    wire       seed_word = word == TAPS;
    wire [3:0] word_addr = seed_word ? 4'd15 : word;
    reg [15:0] store_word;
    integer    c;
    integer    a;

    always @(*) begin
        store_word = 16'h0000;
        for (c = 0; c < 8; c = c + 1) begin
            for (a = 0; a < TAPS; a = a + 1) begin
                store_word = store_word
                           | ({16{channel == c[2:0] && word == a[3:0]}} & {4'h0, store[c*CHANNEL_BITS + 12*a +: 12]});
            end
            store_word = store_word
                       | ({16{channel == c[2:0] && seed_word}} & store[c*CHANNEL_BITS + 12*TAPS +: 16]);
        end
    end

    // results
    wire release_end = state == RELEASE && (!grant_seen || pclk_reset_seen);
    wire swap_now = state == CHECK && wait_count == LOAD_SYNC_CYCLES - 1 && grant_seen && !cancel;

    assign result_done = release_end && swapped;
    assign result_abandoned = release_end && !swapped;
    assign busy_channels = busy ? (8'h01 << channel) : 8'h00;

    // control
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            request <= 1'b0;
            busy <= 1'b0;
            channel <= 3'd0;
            word <= 4'd0;
            wait_count <= 4'd0;
            swapped <= 1'b0;
        end else begin
            case (state)
                REQUEST: begin
                    word <= 4'd0;
                    if (cancel) begin
                        state <= RELEASE;
                        request <= 1'b0;
                    end else if (grant_seen) begin
                        state <= COPY;
                    end
                end

                COPY: begin
                    wait_count <= 4'd0;
                    if (cancel || !grant_seen) begin
                        state <= RELEASE;
                        request <= 1'b0;
                    end else if (seed_word) begin
                        state <= CHECK;
                    end else begin
                        word <= word + 4'd1;
                    end
                end

                CHECK: begin
                    wait_count <= wait_count + 4'd1;
                    if (cancel || !grant_seen || wait_count == LOAD_SYNC_CYCLES - 1) begin
                        state <= RELEASE;
                        request <= 1'b0;
                        swapped <= swap_now;
                    end
                end

                RELEASE: begin
                    if (release_end) begin
                        state <= IDLE;
                        busy <= 1'b0;
                    end
                end

                // IDLE, and any unused code
                default: begin
                    if (start) begin
                        state <= REQUEST;
                        request <= 1'b1;
                        busy <= 1'b1;
                        channel <= start_channel;
                        swapped <= 1'b0;
                    end else begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // tile load port
    wire write_now = state == COPY && grant_seen && !cancel;

    always @(posedge clk) begin
        if (rst) begin
            coef_we <= 8'h00;
            coef_swap <= 8'h00;
            coef_addr <= 4'd0;
            coef_data <= 16'h0000;
        end else begin
            coef_we <= write_now ? (8'h01 << channel) : 8'h00;
            coef_swap <= swap_now ? (8'h01 << channel) : 8'h00;
            if (write_now) begin
                coef_addr <= word_addr;
                coef_data <= store_word;
            end
        end
    end

    // active bank valid per tile
    always @(posedge clk) begin
        if (rst || tiles_in_reset)
            loaded <= 8'h00;
        else if (swap_now)
            loaded <= loaded | (8'h01 << channel);
    end

endmodule
