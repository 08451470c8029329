// Requantizer lane
//
// Quantizes the children of its banks, one a pass, against the node origin
// and exponent codes. Q1 registers the exact difference of each of
// the six planes from the origin, and Q2 scales it by 2^(code - 133), floors
// the min planes, ceils the max planes and clamps to 0..255 into the pass's
// result register. Floor and ceil are exact, because a difference with a
// sticky has its leading one at bit 24 of mag or above, so it either clamps to
// 255 or is scaled down past its sticky.
module bru_requant_lane #(
    parameter integer PASSES = 2
) (
    input  wire                 clk,
    input  wire                 scan_en,
    input  wire                 en_s3,
    input  wire                 en_s4,
    input  wire                 en_q1,
    input  wire [PASSES-1:0]    en_q2,
    input  wire [95:0]          union_min,
    input  wire [23:0]          code_next,
    input  wire [191:0]         child,
    output wire [PASSES*48-1:0] q
);

    wire        gclk_origin;
    wire        gclk_code;
    wire        gclk_q1;
    wire [47:0] q_next;
    reg  [95:0] origin_q;
    reg  [23:0] code_q;

    bru_clock_gate u_cg_origin (
        .clk     (clk),
        .enable  (en_s3),
        .scan_en (scan_en),
        .gclk    (gclk_origin)
    );

    bru_clock_gate u_cg_code (
        .clk     (clk),
        .enable  (en_s4),
        .scan_en (scan_en),
        .gclk    (gclk_code)
    );

    bru_clock_gate u_cg_q1 (
        .clk     (clk),
        .enable  (en_q1),
        .scan_en (scan_en),
        .gclk    (gclk_q1)
    );

    // origin and codes of the node
    always @(posedge gclk_origin) begin
        origin_q <= union_min;
    end

    always @(posedge gclk_code) begin
        code_q <= code_next;
    end

    genvar p;
    generate
        for (p = 0; p < 6; p = p + 1) begin : g_plane
            wire        neg;
            wire        zero;
            wire [26:0] mag;
            wire [7:0]  exp;
            wire        sticky;
            reg         positive_q;
            reg  [26:0] mag_q;
            reg  [7:0]  exp_q;
            reg         sticky_q;

            // Q1 difference from the origin
            bru_exact_diff u_diff (
                .a      (child[32*p+31:32*p]),
                .b      (origin_q[32*(p%3)+31:32*(p%3)]),
                .neg    (neg),
                .zero   (zero),
                .mag    (mag),
                .exp    (exp),
                .sticky (sticky)
            );

            always @(posedge gclk_q1) begin
                positive_q <= ~neg & ~zero;
                mag_q <= mag;
                exp_q <= exp;
                sticky_q <= sticky;
            end

            // Q2 scale, round and clamp
            bru_plane_quant #(
                .CEIL(p >= 3)
            ) u_quant (
                .positive (positive_q),
                .mag      (mag_q),
                .exp      (exp_q),
                .sticky   (sticky_q),
                .code     (code_q[8*(p%3)+7:8*(p%3)]),
                .q        (q_next[8*p+7:8*p])
            );
        end
    endgenerate

    // one result register a pass
    genvar m;
    generate
        for (m = 0; m < PASSES; m = m + 1) begin : g_pass
            wire       gclk_result;
            reg [47:0] result;

            bru_clock_gate u_cg_result (
                .clk     (clk),
                .enable  (en_q2[m]),
                .scan_en (scan_en),
                .gclk    (gclk_result)
            );

            always @(posedge gclk_result) begin
                result <= q_next;
            end

            assign q[48*m+47:48*m] = result;
        end
    endgenerate

endmodule
