// Simulation model of the 128x64 register file macro, with the LEF's port names
module fakeregfile_128x64 (
    output reg  [63:0] rdata_out,
    input  wire [6:0]  raddr_in,
    input  wire        ren_in,
    input  wire        rclk,
    input  wire [6:0]  waddr_in,
    input  wire        wen_in,
    input  wire        wclk,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    integer i;

    // Write port, an unknown enable or address spoils the whole array
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end else if (wen_in !== 1'b0) begin
            for (i = 0; i < 128; i = i + 1) begin
                mem[i] <= 64'bx;
            end
        end
    end

    // Read port, data valid for the one cycle after a read
    always @(posedge rclk) begin
        if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
            rdata_out <= mem[raddr_in];
        end else begin
            rdata_out <= 64'bx;
        end
    end

endmodule
