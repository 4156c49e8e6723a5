// norm(p) for the aligner over two cycles, giving q and the zero flag only
module smi_aligner_normalize (
    input                clk,
    input  signed [35:0] v_re,
    input  signed [35:0] v_im,
    output signed [15:0] q_re,
    output signed [15:0] q_im,
    output               zero
);

    // cycle 1: position of the leading one of max(|re|, |im|)
    wire [35:0] magnitude_re;
    wire [35:0] magnitude_im;
    wire [35:0] merged;

    assign magnitude_re = v_re[35] ? -v_re : v_re;
    assign magnitude_im = v_im[35] ? -v_im : v_im;
    assign merged = magnitude_re | magnitude_im;

    reg [5:0] position;
    integer i;

    always @* begin
        position = 6'd0;
        for (i = 0; i < 36; i = i + 1) begin
            if (merged[i]) begin
                position = i[5:0];
            end
        end
    end

    reg signed [35:0] value_re;
    reg signed [35:0] value_im;
    reg [5:0]         position_1;
    reg               zero_1;

    always @(posedge clk) begin
        value_re <= v_re;
        value_im <= v_im;
        position_1 <= position;
        zero_1 <= ~(|v_re | |v_im);
    end

    // cycle 2: v * 2^14 shifted right by bitlen - 1 covers both shift
    // directions of norm(), because the left shift by 14 is exact
    wire signed [49:0] wide_re;
    wire signed [49:0] wide_im;
    wire signed [49:0] shifted_re;
    wire signed [49:0] shifted_im;

    assign wide_re = {value_re, 14'd0};
    assign wide_im = {value_im, 14'd0};
    assign shifted_re = wide_re >>> position_1;
    assign shifted_im = wide_im >>> position_1;
    assign q_re = shifted_re[15:0];
    assign q_im = shifted_im[15:0];
    assign zero = zero_1;

endmodule
