// Half-up rounding right shift by shift + 1, saturated to 16 bits
module smi_scalar_round (
    input  signed [33:0] value,
    input         [3:0]  shift,
    output signed [15:0] result
);

    // shift by one less, then add the half and drop the last bit
    wire signed [33:0] partial;
    wire signed [34:0] incremented;
    wire signed [33:0] rounded;

    assign partial = value >>> shift;
    assign incremented = {partial[33], partial} + 35'sd1;
    assign rounded = incremented[34:1];

    // saturation
    wire high;
    wire low;

    assign high = (rounded > 34'sd32767);
    assign low = (rounded < -34'sd32768);
    assign result = high ? 16'sh7FFF : (low ? 16'sh8000 : rounded[15:0]);

endmodule
