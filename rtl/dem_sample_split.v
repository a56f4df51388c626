// Sample registers S0 and S1, which split each sample into its code k and LSBs.
module dem_sample_split (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         running,
    input  wire [15:0]  sample,
    output reg  [3:0]   code,
    output reg  [11:0]  lsb
);

    // S0 holds the sample in offset binary (sign bit inverted), so that its cleared
    // state while the tile is idle means code 0 and not mid-scale.
    reg  [15:0] offset_sample;

    always @(posedge clk) begin
        if (!rst_n)
            offset_sample <= 16'd0;
        else if (running)
            offset_sample <= sample ^ 16'h8000;
    end

    // S1
    always @(posedge clk) begin
        if (!rst_n) begin
            code <= 4'd0;
            lsb <= 12'd0;
        end else begin
            code <= offset_sample[15:12];
            lsb <= offset_sample[11:0];
        end
    end

endmodule
