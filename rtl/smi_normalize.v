// norm() of a complex integer: q with the larger part in [2^14, 2^15), and k
module smi_normalize #(
    parameter W = 36
) (
    input  signed [W-1:0] v_re,
    input  signed [W-1:0] v_im,
    output signed [15:0]  q_re,
    output signed [15:0]  q_im,
    output signed [7:0]   k,
    output                zero
);

    // magnitudes
    wire [W-1:0] magnitude_re;
    wire [W-1:0] magnitude_im;
    wire [W-1:0] merged;

    assign magnitude_re = v_re[W-1] ? -v_re : v_re;
    assign magnitude_im = v_im[W-1] ? -v_im : v_im;

    // bitlen(max) equals bitlen of the OR of both magnitudes
    assign merged = magnitude_re | magnitude_im;

    // leading one
    reg [7:0] length;
    integer i;

    always @* begin
        length = 8'd0;
        for (i = 0; i < W; i = i + 1) begin
            if (merged[i]) begin
                length = i[7:0] + 8'd1;
            end
        end
    end

    assign zero = (length == 8'd0);
    assign k = zero ? 8'sd0 : length - 8'd15;

    // One right shift by length - 1 of v * 2^14 covers both directions of
    // the spec's shift, because the left shift by 14 is exact.
    wire [7:0]             amount;
    wire signed [W+13:0]   wide_re;
    wire signed [W+13:0]   wide_im;
    wire signed [W+13:0]   shifted_re;
    wire signed [W+13:0]   shifted_im;

    assign amount = zero ? 8'd0 : length - 8'd1;
    assign wide_re = {v_re, 14'd0};
    assign wide_im = {v_im, 14'd0};
    assign shifted_re = wide_re >>> amount;
    assign shifted_im = wide_im >>> amount;

    assign q_re = shifted_re[15:0];
    assign q_im = shifted_im[15:0];

endmodule
