// K(m', e) for one mantissa part. The exponent comes one cycle ahead of its mantissa, so the
// shift controls are ready in a register when the mantissa arrives.
module smi_scalar_shape (
    input                clk,
    input  signed [7:0]  exponent,
    input  signed [15:0] mantissa,
    output signed [15:0] result,
    output        [3:0]  field
);

    // shift controls
    wire [7:0] negated;
    wire [7:0] excess;
    reg        below;
    reg        above;
    reg [3:0]  right_amount;
    reg [4:0]  left_amount;
    reg [3:0]  field_reg;

    assign negated = -exponent;
    assign excess = exponent - 8'sd15;

    always @(posedge clk) begin
        below <= exponent[7];
        above <= (exponent > 8'sd15);
        right_amount <= (negated > 8'd15) ? 4'd15 : negated[3:0] - 4'd1;
        left_amount <= (excess > 8'd16) ? 5'd16 : excess[4:0];
        field_reg <= exponent[7] ? 4'd0 : ((exponent > 8'sd15) ? 4'd15 : exponent[3:0]);
    end

    // below 0: round half-up by -exponent, which gives 0 from 16 on
    wire signed [16:0] extended;
    wire signed [16:0] partial;
    wire signed [16:0] incremented;
    wire signed [15:0] rounded;

    assign extended = {mantissa[15], mantissa};
    assign partial = extended >>> right_amount;
    assign incremented = partial + 17'sd1;
    assign rounded = incremented[16:1];

    // above 15: saturating left shift, any nonzero value saturates from 16 on
    wire signed [31:0] widened;
    wire signed [31:0] shifted;
    wire signed [15:0] saturated;

    assign widened = {{16{mantissa[15]}}, mantissa};
    assign shifted = widened <<< left_amount;
    assign saturated = (shifted > 32'sd32767) ? 16'sh7FFF
                     : (shifted < -32'sd32768) ? 16'sh8000
                     : shifted[15:0];

    assign result = below ? rounded : (above ? saturated : mantissa);
    assign field = field_reg;

endmodule
