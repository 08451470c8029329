// Exact difference of two FP32 planes
//
// Computes a - b as a real number for operands that are normal or +0. The
// result is |a - b| = mag * 2^(exp - 152) + r, where exp is the larger
// operand's biased exponent, 0 <= r < 2^(exp - 152) and sticky = (r != 0).
// Each operand is aligned to the other's exponent with two guard bits while
// the magnitudes are compared, so the compare is off the shift path. A shift
// of up to 2 is exact, and a longer one folds the bits below the guard bits
// into sticky, which is a borrow when the magnitudes are subtracted.
module bru_exact_diff (
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire        neg,
    output wire        zero,
    output wire [26:0] mag,
    output wire [7:0]  exp,
    output wire        sticky
);

    function [4:0] trailing_zeros;
        input [23:0] value;
        integer i;
        begin
            trailing_zeros = 5'd24;
            for (i = 23; i >= 0; i = i - 1) begin
                if (value[i]) begin
                    trailing_zeros = i[4:0];
                end
            end
        end
    endfunction

    // operand fields
    wire [7:0]  exp_a = a[30:23];
    wire [7:0]  exp_b = b[30:23];
    wire [23:0] sig_a = {|exp_a, a[22:0]};
    wire [23:0] sig_b = {|exp_b, b[22:0]};
    wire [25:0] wide_a = {sig_a, 2'b00};
    wire [25:0] wide_b = {sig_b, 2'b00};

    // both alignments; only the one of the smaller operand is used
    // Both shifters are kept, because synthesis otherwise shares one behind
    // the magnitude compare, which adds about 90 ps to this stage.
    wire [7:0]  distance_ab = exp_a - exp_b;
    wire [7:0]  distance_ba = exp_b - exp_a;
    (* keep *) wire [25:0] aligned_a = (|distance_ba[7:5]) ? 26'd0 : (wide_a >> distance_ba[4:0]);
    (* keep *) wire [25:0] aligned_b = (|distance_ab[7:5]) ? 26'd0 : (wide_b >> distance_ab[4:0]);
    wire        sticky_a = (|exp_a) && ({3'b000, trailing_zeros(sig_a)} + 8'd2 < distance_ba);
    wire        sticky_b = (|exp_b) && ({3'b000, trailing_zeros(sig_b)} + 8'd2 < distance_ab);

    // order by magnitude
    wire        a_big = a[30:0] >= b[30:0];
    wire [25:0] big_wide = a_big ? wide_a : wide_b;
    wire [25:0] small_aligned = a_big ? aligned_b : aligned_a;
    assign sticky = a_big ? sticky_b : sticky_a;

    // add or subtract magnitudes
    wire        add = a[31] ^ b[31];
    wire [26:0] small_term = add ? {1'b0, small_aligned} : ~{1'b0, small_aligned};
    wire        carry_in = ~add & ~sticky;
    assign mag = {1'b0, big_wide} + small_term + {26'd0, carry_in};

    assign exp = a_big ? exp_a : exp_b;
    assign zero = a == b;
    assign neg = ~zero & (add ? a[31] : a[31] ^ ~a_big);

endmodule
