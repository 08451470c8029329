// Box bank, one 256x256 single-port SRAM macro
module bru_sram_256x256 (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    fakeram7_256x256 u_macro (
        .rd_out(rdata),
        .addr_in(addr),
        .we_in(we),
        .wd_in(wdata),
        .clk(clk),
        .ce_in(ce)
    );

endmodule
