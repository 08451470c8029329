// Minimum (MAX = 0) or maximum (MAX = 1) of two FP32 planes

module bru_fp_minmax #(
    parameter MAX = 0
) (
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire        b_valid,
    output wire [31:0] y
);

    // order-preserving keys
    wire [31:0] key_a = a[31] ? ~a : {1'b1, a[30:0]};
    wire [31:0] key_b = b[31] ? ~b : {1'b1, b[30:0]};

    wire b_wins = MAX ? (key_b > key_a) : (key_b < key_a);
    assign y = (b_valid && b_wins) ? b : a;

endmodule
