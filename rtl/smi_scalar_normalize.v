// norm() of the specification in three stages: bit length of the larger magnitude, leading one, shift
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

    // stage 1: a word with the bit length of max(|re|, |im|)
    // A negative part is taken as its complement y. Its magnitude y + 1 is one bit longer only when
    // y is all ones below its top bit, and then 2y + 1 stands in for it. This avoids a carry chain.
    wire [W-1:0] ones_re;
    wire [W-1:0] ones_im;
    wire         power_re;
    wire         power_im;
    wire [W-1:0] length_re;
    wire [W-1:0] length_im;

    assign ones_re = v_re ^ {W{v_re[W-1]}};
    assign ones_im = v_im ^ {W{v_im[W-1]}};
    assign power_re = v_re[W-1] & ~|({1'b0, ones_re[W-1:1]} & ~ones_re);
    assign power_im = v_im[W-1] & ~|({1'b0, ones_im[W-1:1]} & ~ones_im);
    assign length_re = ones_re | ({W{power_re}} & {ones_re[W-2:0], 1'b1});
    assign length_im = ones_im | ({W{power_im}} & {ones_im[W-2:0], 1'b1});

    reg signed [W-1:0] value_re_1;
    reg signed [W-1:0] value_im_1;
    reg        [W-1:0] merged_1;

    always @(posedge clk) begin
        value_re_1 <= v_re;
        value_im_1 <= v_im;
        merged_1 <= length_re | length_im;
    end

    // stage 2: leading one, through a prefix OR from the top
    wire [W-1:0] above [0:6];
    wire [W-1:0] lead;
    genvar level;
    genvar bit_index;

    assign above[0] = merged_1;

    generate
        for (level = 0; level < 6; level = level + 1) begin : prefix
            for (bit_index = 0; bit_index < W; bit_index = bit_index + 1) begin : position
                if (bit_index + (1 << level) < W) begin : pair
                    assign above[level + 1][bit_index] = above[level][bit_index] | above[level][bit_index + (1 << level)];
                end else begin : topmost
                    assign above[level + 1][bit_index] = above[level][bit_index];
                end
            end
        end
    endgenerate

    assign lead = merged_1 & ~{1'b0, above[6][W-1:1]};

    reg [5:0] position_code;
    integer i;

    always @* begin
        position_code = 6'd0;
        for (i = 0; i < W; i = i + 1) begin
            position_code = position_code | ({6{lead[i]}} & i[5:0]);
        end
    end

    reg signed [W-1:0] value_re_2;
    reg signed [W-1:0] value_im_2;
    reg        [5:0]   amount_2;
    reg                zero_2;

    always @(posedge clk) begin
        value_re_2 <= value_re_1;
        value_im_2 <= value_im_1;
        amount_2 <= position_code;
        zero_2 <= ~above[6][0];
    end

    // stage 3: one right shift of v * 2^14 by bitlen - 1 covers both shift directions
    wire signed [W+13:0] wide_re;
    wire signed [W+13:0] wide_im;
    wire signed [W+13:0] shifted_re;
    wire signed [W+13:0] shifted_im;

    assign wide_re = {value_re_2, 14'd0};
    assign wide_im = {value_im_2, 14'd0};
    assign shifted_re = wide_re >>> amount_2;
    assign shifted_im = wide_im >>> amount_2;
    assign q_re = shifted_re[15:0];
    assign q_im = shifted_im[15:0];
    assign zero = zero_2;
    assign k = zero_2 ? 8'sd0 : {2'd0, amount_2} - 8'sd14;

endmodule
