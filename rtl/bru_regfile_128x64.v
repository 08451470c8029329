// Header memory, one 128x64 register file macro with one read and one write
// port, each port's clock behind its own clock gate
module bru_regfile_128x64 (
    input  wire        clk,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);

    // Each port clock stops in cycles without an access of that port, as
    // the banks' do
    wire read_clk;
    wire write_clk;

    bru_clock_gate u_read_gate (
        .clk(clk),
        .enable(ren),
        .scan_en(1'b0),
        .gclk(read_clk)
    );

    bru_clock_gate u_write_gate (
        .clk(clk),
        .enable(wen),
        .scan_en(1'b0),
        .gclk(write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rdata_out(rdata),
        .raddr_in(raddr),
        .ren_in(ren),
        .rclk(read_clk),
        .waddr_in(waddr),
        .wen_in(wen),
        .wclk(write_clk),
        .wdata_in(wdata),
        .wmask_in({64{1'b1}})
    );

endmodule
