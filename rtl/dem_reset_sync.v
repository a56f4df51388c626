// Reset synchronizer, asserted with the port and released at the second clock edge after it.
module dem_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset
);

    wire released;
    wire held;

    // Stage 1 is set by the port, so its QN reads 0 in reset. Stage 2 is cleared by the port
    // and takes that QN, so its own QN is the active-high reset with no gate between stages.
    DFFASRHQNx1_ASAP7_75t_L u_stage1 (
        .CLK(clk),
        .D(1'b0),
        .RESETN(1'b1),
        .SETN(reset_n_in),
        .QN(released)
    );

    DFFASRHQNx1_ASAP7_75t_L u_stage2 (
        .CLK(clk),
        .D(released),
        .RESETN(reset_n_in),
        .SETN(1'b1),
        .QN(held)
    );

    // test bypass
    assign reset = test_mode ? ~reset_n_in : held;

endmodule
