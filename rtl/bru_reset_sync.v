// Reset synchronizer, asynchronous assertion and synchronous release
module bru_reset_sync (
    input  wire clk,
    input  wire arst_n,
    output wire rst
);

    wire stage1_qn;
    wire stage2_qn;

    // Both stages are plain kit flops with asynchronous set and reset, kept
    // out of the scan chains. Stage 1 is set and stage 2 reset by arst_n, so
    // rst rises without a clock and falls on the second edge after release.
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .QN(stage1_qn),
        .D(1'b0),
        .RESETN(1'b1),
        .SETN(arst_n),
        .CLK(clk)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .QN(stage2_qn),
        .D(stage1_qn),
        .RESETN(arst_n),
        .SETN(1'b1),
        .CLK(clk)
    );

    assign rst = stage2_qn;

endmodule
