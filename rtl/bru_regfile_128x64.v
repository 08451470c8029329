// Header memory, one 128x64 register file macro with one read and one write port
module bru_regfile_128x64 (
    input  wire        clk,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_128x64 u_macro (
        .rdata_out(rdata),
        .raddr_in(raddr),
        .ren_in(ren),
        .rclk(clk),
        .waddr_in(waddr),
        .wen_in(wen),
        .wclk(clk),
        .wdata_in(wdata),
        .wmask_in({64{1'b1}})
    );

endmodule
