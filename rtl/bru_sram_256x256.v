// Box bank, one 256x256 single-port SRAM macro behind its own clock gate
module bru_sram_256x256 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    // The macro draws clock power on every edge, enabled or not, so its
    // clock stops in cycles without an access. The read data then hold
    // where the ungated macro would leave them undefined, and they are
    // only captured in the cycle after a read. The macro is on no scan
    // chain, so the gate does not open for scan shift.
    wire gclk;

    bru_clock_gate u_gate (
        .clk(clk),
        .enable(ce),
        .scan_en(1'b0),
        .gclk(gclk)
    );

    fakeram7_256x256 u_macro (
        .rd_out(rdata),
        .addr_in(addr),
        .we_in(we),
        .wd_in(wdata),
        .clk(gclk),
        .ce_in(ce)
    );

endmodule
