// Union of two boxes of six FP32 planes (min x, y, z, max x, y, z)

module bru_box_merge (
    input  wire [191:0] a,
    input  wire [191:0] b,
    input  wire         b_valid,
    output wire [191:0] y
);

    genvar p;
    generate
        for (p = 0; p < 6; p = p + 1) begin : g_plane
            bru_fp_minmax #(
                .MAX(p >= 3)
            ) u_minmax (
                .a       (a[32*p+31:32*p]),
                .b       (b[32*p+31:32*p]),
                .b_valid (b_valid),
                .y       (y[32*p+31:32*p])
            );
        end
    endgenerate

endmodule
