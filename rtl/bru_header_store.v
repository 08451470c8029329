// Node header store
module bru_header_store (
    input  wire        clk,
    input  wire        rst,
    input  wire        wr_valid,
    input  wire [6:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire        rd_valid,
    input  wire [6:0]  rd_addr,
    output wire [63:0] rd_data
);

    bru_regfile_128x64 u_regfile (
        .clk(clk),
        .wen(wr_valid),
        .waddr(wr_addr),
        .wdata(wr_data),
        .ren(rd_valid),
        .raddr(rd_addr),
        .rdata(rd_data)
    );

    // A slot is read only in the read cycle of its completion, when no
    // header can be written.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(wr_valid && rd_valid && wr_addr == rd_addr));
        end
    end

endmodule
