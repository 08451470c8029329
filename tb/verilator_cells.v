// Functional models of the two kit cells that the RTL instantiates, for Verilator runs of
// tests/run_bench.sh only. Verilator evaluates the kit's table-based models in the wrong
// order (the two-stage reset synchronizer releases one edge early), so those runs use these.
// The simulator reads the kit's own models.

module DFFASRHQNx1_ASAP7_75t_R (
    output wire QN,
    input  wire D,
    input  wire RESETN,
    input  wire SETN,
    input  wire CLK
);

    reg state;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN)
            state <= 1'b1;
        else if (!RESETN)
            state <= 1'b0;
        else
            state <= D;
    end

    assign QN = ~state;

endmodule

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    always_latch begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
