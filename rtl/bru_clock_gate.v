// Clock gate, one kit integrated clock-gating cell
module bru_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK(gclk),
        .ENA(enable),
        .SE(scan_en),
        .CLK(clk)
    );

endmodule
