// Plane quantizer
//
// Takes D = mag * 2^(exp - 152) + r from the exact difference and returns
// floor (CEIL = 0) or ceil (CEIL = 1) of D / 2^(code - 133), clamped to 0..255.
// With s = code + 27 - exp the integer part is {mag, 8'b0} >> s, which is at
// least 256 exactly when s <= msb(mag), and has a fraction when the sticky or
// a set bit of mag below weight s - 8 is shifted out. The range checks use
// the leading and trailing one of mag, so they run beside the shifter.
module bru_plane_quant #(
    parameter CEIL = 0
) (
    input  wire        positive,
    input  wire [26:0] mag,
    input  wire [7:0]  exp,
    input  wire        sticky,
    input  wire [7:0]  code,
    output wire [7:0]  q
);

    function [4:0] leading_one;
        input [26:0] value;
        integer i;
        begin
            leading_one = 5'd0;
            for (i = 0; i <= 26; i = i + 1) begin
                if (value[i]) begin
                    leading_one = i[4:0];
                end
            end
        end
    endfunction

    function [4:0] trailing_zeros;
        input [26:0] value;
        integer i;
        begin
            trailing_zeros = 5'd27;
            for (i = 26; i >= 0; i = i - 1) begin
                if (value[i]) begin
                    trailing_zeros = i[4:0];
                end
            end
        end
    endfunction

    // shift distance, negative when the difference is scaled up
    wire [9:0]  shift = {2'b00, code} + 10'd27 - {2'b00, exp};
    wire        shift_far = ~shift[9] && (|shift[8:6]);

    // integer part and range
    wire [34:0] scaled = {mag, 8'b0} >> shift[5:0];
    wire [7:0]  low = shift_far ? 8'd0 : scaled[7:0];
    wire [4:0]  msb = leading_one(mag);
    wire        overflow = shift[9] || ({5'd0, msb} >= shift);

    generate
        if (CEIL) begin : g_ceil
            wire [4:0] tz = trailing_zeros(mag);
            wire       fraction = sticky || ({5'd0, tz} + 10'd8 < shift);
            wire       full = overflow || ((&low) && fraction);

            assign q = ~positive ? 8'd0 : full ? 8'd255 : low + {7'd0, fraction};
        end else begin : g_floor
            assign q = ~positive ? 8'd0 : overflow ? 8'd255 : low;
        end
    endgenerate

endmodule
