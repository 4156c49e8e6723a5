// norm() of the specification over two cycles, for operands too wide to normalize in one
module smi_scalar_normalize #(
    parameter W = 36
) (
    input                 clk,
    input  signed [W-1:0] v_re,
    input  signed [W-1:0] v_im,
    output signed [15:0]  q_re,
    output signed [15:0]  q_im,
    output signed [7:0]   k,
    output                zero
);

    // cycle 1: bit length of the larger magnitude
    wire [W-1:0] magnitude_re;
    wire [W-1:0] magnitude_im;
    wire [W-1:0] merged;

    assign magnitude_re = v_re[W-1] ? -v_re : v_re;
    assign magnitude_im = v_im[W-1] ? -v_im : v_im;
    assign merged = magnitude_re | magnitude_im;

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

    reg signed [W-1:0] value_re;
    reg signed [W-1:0] value_im;
    reg [7:0]          length_1;

    always @(posedge clk) begin
        value_re <= v_re;
        value_im <= v_im;
        length_1 <= length;
    end

    // cycle 2: one right shift of v * 2^14 by length - 1 covers both shift directions
    wire [7:0]           amount;
    wire signed [W+13:0] wide_re;
    wire signed [W+13:0] wide_im;
    wire signed [W+13:0] shifted_re;
    wire signed [W+13:0] shifted_im;

    assign zero = (length_1 == 8'd0);
    assign k = zero ? 8'sd0 : length_1 - 8'd15;
    assign amount = zero ? 8'd0 : length_1 - 8'd1;
    assign wide_re = {value_re, 14'd0};
    assign wide_im = {value_im, 14'd0};
    assign shifted_re = wide_re >>> amount;
    assign shifted_im = wide_im >>> amount;
    assign q_re = shifted_re[15:0];
    assign q_im = shifted_im[15:0];

endmodule
