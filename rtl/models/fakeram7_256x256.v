// Simulation model of the 256x256 single-port SRAM macro, with the LEF's port names
module fakeram7_256x256 (
    output reg  [255:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] mem [0:255];

    integer i;

    // A write replaces the word. Read data follows a read cycle and holds
    // for one cycle only; after a write or an idle cycle it is unknown.
    always @(posedge clk) begin
        rd_out <= 256'bx;
        if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= mem[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0) begin
            for (i = 0; i < 256; i = i + 1) begin
                mem[i] <= 256'bx;
            end
        end
    end

endmodule
