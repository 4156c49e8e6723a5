// Mantissa part of a coefficient for a signed exponent outside 0 to 15
module smi_scalar_shape (
    input  signed [15:0] mantissa,
    input  signed [7:0]  exponent,
    output signed [15:0] result
);

    // below 0: round half-up by -exponent, which gives 0 from 16 on
    wire        below;
    wire [7:0]  negated;
    wire [3:0]  right_amount;
    wire signed [16:0] extended;
    wire signed [16:0] partial;
    wire signed [16:0] incremented;
    wire signed [15:0] rounded;

    assign below = exponent[7];
    assign negated = -exponent;
    assign right_amount = (negated > 8'd15) ? 4'd15 : negated[3:0] - 4'd1;
    assign extended = {mantissa[15], mantissa};
    assign partial = extended >>> right_amount;
    assign incremented = partial + 17'sd1;
    assign rounded = incremented[16:1];

    // above 15: saturating left shift by exponent - 15, any nonzero value saturates from 16 on
    wire        above;
    wire [7:0]  excess;
    wire [4:0]  left_amount;
    wire signed [31:0] widened;
    wire signed [31:0] shifted;
    wire signed [15:0] saturated;

    assign above = (exponent > 8'sd15);
    assign excess = exponent - 8'sd15;
    assign left_amount = (excess > 8'd16) ? 5'd16 : excess[4:0];
    assign widened = {{16{mantissa[15]}}, mantissa};
    assign shifted = widened <<< left_amount;
    assign saturated = (shifted > 32'sd32767) ? 16'sh7FFF
                     : (shifted < -32'sd32768) ? 16'sh8000
                     : shifted[15:0];

    assign result = below ? rounded : (above ? saturated : mantissa);

endmodule
