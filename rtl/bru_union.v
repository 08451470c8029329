// Union reducer
//
// Takes the union of a node's children in three stages. In S0 each bank j
// merges child j with child j+4 (children 6 and 7 only for an eight-child
// node), S1 merges the bank partials in pairs and S2 registers the final box.
module bru_union (
    input  wire          clk,
    input  wire          scan_en,
    input  wire          en_s0,
    input  wire          en_s1,
    input  wire          en_s2,
    input  wire [1535:0] children,
    input  wire          eight,
    output reg  [191:0]  union_q
);

    wire         gclk_s0;
    wire         gclk_s1;
    wire         gclk_s2;
    wire [767:0] bank_union;
    wire [383:0] pair_union;
    wire [191:0] node_union;
    reg  [767:0] bank_union_q;
    reg  [383:0] pair_union_q;

    bru_clock_gate u_cg_s0 (
        .clk     (clk),
        .enable  (en_s0),
        .scan_en (scan_en),
        .gclk    (gclk_s0)
    );

    bru_clock_gate u_cg_s1 (
        .clk     (clk),
        .enable  (en_s1),
        .scan_en (scan_en),
        .gclk    (gclk_s1)
    );

    bru_clock_gate u_cg_s2 (
        .clk     (clk),
        .enable  (en_s2),
        .scan_en (scan_en),
        .gclk    (gclk_s2)
    );

    // S0 bank partials
    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_bank
            bru_box_merge u_merge (
                .a       (children[192*j+191:192*j]),
                .b       (children[192*(j+4)+191:192*(j+4)]),
                .b_valid ((j < 2) || eight),
                .y       (bank_union[192*j+191:192*j])
            );
        end
    endgenerate

    always @(posedge gclk_s0) begin
        bank_union_q <= bank_union;
    end

    // S1 pairs of banks
    bru_box_merge u_merge_01 (
        .a       (bank_union_q[191:0]),
        .b       (bank_union_q[383:192]),
        .b_valid (1'b1),
        .y       (pair_union[191:0])
    );

    bru_box_merge u_merge_23 (
        .a       (bank_union_q[575:384]),
        .b       (bank_union_q[767:576]),
        .b_valid (1'b1),
        .y       (pair_union[383:192])
    );

    always @(posedge gclk_s1) begin
        pair_union_q <= pair_union;
    end

    // S2 node union
    bru_box_merge u_merge_node (
        .a       (pair_union_q[191:0]),
        .b       (pair_union_q[383:192]),
        .b_valid (1'b1),
        .y       (node_union)
    );

    always @(posedge gclk_s2) begin
        union_q <= node_union;
    end

endmodule
