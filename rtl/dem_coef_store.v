// Always-on copy of every channel's taps and LFSR seed, written and read over APB.
module dem_coef_store #(
    parameter TAPS = 10
) (
    input  wire                          clk,
    input  wire                          rst,
    input  wire                          write,
    input  wire [2:0]                    channel,
    input  wire [3:0]                    addr,
    input  wire [15:0]                   data,
    input  wire [1:0]                    strobe,
    output reg  [15:0]                   read_data,
    output wire [8*(12*TAPS+16)-1:0]     contents
);

    localparam CHANNEL_BITS = 12 * TAPS + 16;
    localparam SEED_RESET = 16'hACE1;

    genvar c;
    genvar a;

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_channel
            for (a = 0; a < TAPS; a = a + 1) begin : g_tap
                reg  [11:0] tap;
                wire        selected = write && channel == c && addr == a;

                always @(posedge clk) begin
                    if (rst) begin
                        tap <= 12'h000;
                    end else begin
                        if (selected && strobe[0])
                            tap[7:0] <= data[7:0];
                        if (selected && strobe[1])
                            tap[11:8] <= data[11:8];
                    end
                end

                assign contents[c*CHANNEL_BITS + 12*a +: 12] = tap;
            end

            reg  [15:0] seed;
            wire        seed_selected = write && channel == c && addr == 4'd15;

            always @(posedge clk) begin
                if (rst) begin
                    seed <= SEED_RESET;
                end else begin
                    if (seed_selected && strobe[0])
                        seed[7:0] <= data[7:0];
                    if (seed_selected && strobe[1])
                        seed[15:8] <= data[15:8];
                end
            end

            assign contents[c*CHANNEL_BITS + 12*TAPS +: 16] = seed;
        end
    endgenerate

    // APB read port, as an AND-OR mux
    integer rc;
    integer ra;

    always @(*) begin
        read_data = 16'h0000;
        for (rc = 0; rc < 8; rc = rc + 1) begin
            for (ra = 0; ra < TAPS; ra = ra + 1) begin
                read_data = read_data
                          | ({16{channel == rc[2:0] && addr == ra[3:0]}} & {4'h0, contents[rc*CHANNEL_BITS + 12*ra +: 12]});
            end
            read_data = read_data
                      | ({16{channel == rc[2:0] && addr == 4'd15}} & contents[rc*CHANNEL_BITS + 12*TAPS +: 16]);
        end
    end

endmodule
