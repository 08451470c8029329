// Extent and exponent codes
//
// In S3 we register the exact extent X = max - min of each axis of the node
// union. In S4 the code is e + 133 for the smallest e with X <= 255 * 2^e,
// found from the position k of the leading one of X: e = k - 7, plus one when
// the eight bits from k down are all ones and anything below them is set.
module bru_exponent (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         en_s3,
    input  wire         en_s4,
    input  wire [191:0] union_q,
    output wire [23:0]  code_next,
    output reg  [23:0]  code_q
);

    function [4:0] leading_zeros;
        input [26:0] value;
        integer i;
        begin
            leading_zeros = 5'd27;
            for (i = 0; i <= 26; i = i + 1) begin
                if (value[i]) begin
                    leading_zeros = 5'd26 - i[4:0];
                end
            end
        end
    endfunction

    wire gclk_s3;
    wire gclk_s4;

    bru_clock_gate u_cg_s3 (
        .clk     (clk),
        .enable  (en_s3),
        .scan_en (scan_en),
        .gclk    (gclk_s3)
    );

    bru_clock_gate u_cg_s4 (
        .clk     (clk),
        .enable  (en_s4),
        .scan_en (scan_en),
        .gclk    (gclk_s4)
    );

    genvar axis;
    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : g_axis
            wire        neg;
            wire        zero;
            wire [26:0] mag;
            wire [7:0]  exp;
            wire        sticky;
            reg         positive_q;
            reg  [26:0] mag_q;
            reg  [7:0]  exp_q;
            reg         sticky_q;

            // S3 extent
            bru_exact_diff u_extent (
                .a      (union_q[32*axis+127:32*axis+96]),
                .b      (union_q[32*axis+31:32*axis]),
                .neg    (neg),
                .zero   (zero),
                .mag    (mag),
                .exp    (exp),
                .sticky (sticky)
            );

            always @(posedge gclk_s3) begin
                positive_q <= ~neg & ~zero;
                mag_q <= mag;
                exp_q <= exp;
                sticky_q <= sticky;
            end

            // S4 code: the leading one of mag has weight 2^(exp - 126 - lz),
            // so e + 133 comes down to exp - lz plus the carry
            wire [4:0]  lz = leading_zeros(mag_q);
            wire [26:0] normal = mag_q << lz;
            wire        carry = (&normal[26:19]) && ((|normal[18:0]) || sticky_q);
            wire [9:0]  code_full = {2'b00, exp_q} - {5'd0, lz} + {9'd0, carry};
            wire        code_zero = ~positive_q || code_full[9];

            assign code_next[8*axis+7:8*axis] = code_zero ? 8'd0 : code_full[7:0];
        end
    endgenerate

    always @(posedge gclk_s4) begin
        code_q <= code_next;
    end

endmodule
