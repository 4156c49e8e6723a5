// conj(a) * b from registered operands and pre-adds, two stages, with optional rotation rounding
module smi_aligner_cmul (
    input                clk,
    input  signed [15:0] a_re,
    input  signed [15:0] a_im,
    input  signed [16:0] a_diff,
    input  signed [15:0] b_re,
    input  signed [16:0] b_diff,
    input  signed [16:0] b_sum,
    input                round,
    output signed [32:0] p_re,
    output signed [32:0] p_im
);

    // The caller supplies a_diff = a.re - a.im, b_diff = b.im - b.re and
    // b_sum = b.re + b.im from its own registers, so stage 1 holds only the
    // products:
    //   k1 = b.re * a_diff, k2 = a.re * b_diff, k3 = a.im * b_sum
    //   re = k1 + k3, im = k1 + k2

    // byte split of the 16-bit factors
    wire signed [8:0] b_re_low;
    wire signed [7:0] b_re_high;
    wire signed [8:0] a_re_low;
    wire signed [7:0] a_re_high;
    wire signed [8:0] a_im_low;
    wire signed [7:0] a_im_high;

    assign b_re_low = {1'b0, b_re[7:0]};
    assign b_re_high = b_re[15:8];
    assign a_re_low = {1'b0, a_re[7:0]};
    assign a_re_high = a_re[15:8];
    assign a_im_low = {1'b0, a_im[7:0]};
    assign a_im_high = a_im[15:8];

    // stage 1
    reg signed [25:0] k1_low;
    reg signed [24:0] k1_high;
    reg signed [25:0] k2_low;
    reg signed [24:0] k2_high;
    reg signed [25:0] k3_low;
    reg signed [24:0] k3_high;
    reg               round_1;

    always @(posedge clk) begin
        k1_low <= a_diff * b_re_low;
        k1_high <= a_diff * b_re_high;
        k2_low <= b_diff * a_re_low;
        k2_high <= b_diff * a_re_high;
        k3_low <= b_sum * a_im_low;
        k3_high <= b_sum * a_im_high;
        round_1 <= round;
    end

    // stage 2
    wire signed [32:0] k1_high_weighted;
    wire signed [32:0] k2_high_weighted;
    wire signed [32:0] k3_high_weighted;
    wire signed [32:0] k1_low_extended;
    wire signed [32:0] k2_low_extended;
    wire signed [32:0] k3_low_extended;
    wire signed [32:0] round_re;
    wire signed [32:0] round_im;

    assign k1_high_weighted = {k1_high, 8'd0};
    assign k2_high_weighted = {k2_high, 8'd0};
    assign k3_high_weighted = {k3_high, 8'd0};
    assign k1_low_extended = {{7{k1_low[25]}}, k1_low};
    assign k2_low_extended = {{7{k2_low[25]}}, k2_low};
    assign k3_low_extended = {{7{k3_low[25]}}, k3_low};

    // Rounding adds 2^14 to re and -(2^14 + 1) to im. The caller then takes
    // re >> 15 and the inverted im >> 15, which is rnd(-im, 15) with no
    // negation after the product.
    assign round_re = round_1 ? 33'sd16384 : 33'sd0;
    assign round_im = round_1 ? -33'sd16385 : 33'sd0;

    reg signed [32:0] product_re;
    reg signed [32:0] product_im;

    always @(posedge clk) begin
        product_re <= k1_high_weighted + k1_low_extended + k3_high_weighted + k3_low_extended + round_re;
        product_im <= k1_high_weighted + k1_low_extended + k2_high_weighted + k2_low_extended + round_im;
    end

    assign p_re = product_re;
    assign p_im = product_im;

endmodule
