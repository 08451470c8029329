// Miter for the mutant that changes the constant 7 to 6 in the trailing-zero
// count of bru_exact_diff (sign-off mutant set of run R19, survivor 6). Both
// copies feed a floor plane quantizer, as in a lane's min planes, with any
// code; planes are finite and normal or +0, as the box store makes them.
module sticky_constant_miter (
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire [7:0]  code,
    output wire        same
);

    wire        neg_rtl;
    wire        zero_rtl;
    wire        sticky_rtl;
    wire [26:0] mag_rtl;
    wire [7:0]  exp_rtl;
    wire [7:0]  q_rtl;
    wire        neg_mutant;
    wire        zero_mutant;
    wire        sticky_mutant;
    wire [26:0] mag_mutant;
    wire [7:0]  exp_mutant;
    wire [7:0]  q_mutant;

    bru_exact_diff u_rtl (
        .a(a), .b(b), .neg(neg_rtl), .zero(zero_rtl), .mag(mag_rtl), .exp(exp_rtl), .sticky(sticky_rtl)
    );

    bru_exact_diff_mutant u_mutant (
        .a(a), .b(b), .neg(neg_mutant), .zero(zero_mutant), .mag(mag_mutant), .exp(exp_mutant),
        .sticky(sticky_mutant)
    );

    bru_plane_quant #(.CEIL(0)) u_quant_rtl (
        .positive(~neg_rtl & ~zero_rtl), .mag(mag_rtl), .exp(exp_rtl), .sticky(sticky_rtl), .code(code),
        .q(q_rtl)
    );

    bru_plane_quant #(.CEIL(0)) u_quant_mutant (
        .positive(~neg_mutant & ~zero_mutant), .mag(mag_mutant), .exp(exp_mutant), .sticky(sticky_mutant),
        .code(code), .q(q_mutant)
    );

    wire legal_a = a[30:23] != 8'hFF && (a[30:23] != 8'h00 || a == 32'd0);
    wire legal_b = b[30:23] != 8'hFF && (b[30:23] != 8'h00 || b == 32'd0);

    assign same = !(legal_a && legal_b) || q_rtl == q_mutant;

endmodule
