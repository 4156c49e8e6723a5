// Unit-phase part from a product that already holds its rounding half: shift by 16 - h and saturate.
// h is 0 or 1 here, because |q|^2 of a normalized q lies from 2^28 to 2^31.
module smi_scalar_round (
    input  signed [33:0] value,
    input                half,
    output signed [15:0] result
);

    wire signed [18:0] shifted;
    wire               high;
    wire               low;

    assign shifted = half ? value[33:15] : {value[33], value[33:16]};
    assign high = ~shifted[18] & (shifted[17:15] != 3'd0);
    assign low = shifted[18] & (shifted[17:15] != 3'b111);
    assign result = high ? 16'sh7FFF : (low ? 16'sh8000 : shifted[15:0]);

endmodule
