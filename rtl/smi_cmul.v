// Exact complex product a * b, or conj(a) * b with CONJ_A = 1, in two stages
module smi_cmul #(
    parameter CONJ_A = 0
) (
    input                clk,
    input  signed [15:0] a_re,
    input  signed [15:0] a_im,
    input  signed [15:0] b_re,
    input  signed [15:0] b_im,
    output signed [32:0] p_re,
    output signed [32:0] p_im
);

    // We use three real products instead of four:
    //   k1 = b.re * (a.re + a.im), k2 = a.re * (b.im - b.re), k3 = a.im * (b.re + b.im)
    //   re = k1 - k3, im = k1 + k2
    // For conj(a) the first pre-add becomes a.re - a.im and re becomes k1 + k3.

    // pre-adders
    wire signed [16:0] sum_a;
    wire signed [16:0] diff_b;
    wire signed [16:0] sum_b;

    assign sum_a = (CONJ_A != 0) ? a_re - a_im : a_re + a_im;
    assign diff_b = b_im - b_re;
    assign sum_b = b_re + b_im;

    // Each 17x16 product is split on the 16-bit operand into a signed high
    // byte and an unsigned low byte, one partial product per stage-1 register.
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

    always @(posedge clk) begin
        k1_low <= sum_a * b_re_low;
        k1_high <= sum_a * b_re_high;
        k2_low <= diff_b * a_re_low;
        k2_high <= diff_b * a_re_high;
        k3_low <= sum_b * a_im_low;
        k3_high <= sum_b * a_im_high;
    end

    // stage 2, one carry-save sum per output
    wire signed [32:0] k1_high_weighted;
    wire signed [32:0] k2_high_weighted;
    wire signed [32:0] k3_high_weighted;
    wire signed [32:0] k1_low_extended;
    wire signed [32:0] k2_low_extended;
    wire signed [32:0] k3_low_extended;

    assign k1_high_weighted = {k1_high, 8'd0};
    assign k2_high_weighted = {k2_high, 8'd0};
    assign k3_high_weighted = {k3_high, 8'd0};
    assign k1_low_extended = {{7{k1_low[25]}}, k1_low};
    assign k2_low_extended = {{7{k2_low[25]}}, k2_low};
    assign k3_low_extended = {{7{k3_low[25]}}, k3_low};

    reg signed [32:0] product_re;
    reg signed [32:0] product_im;

    always @(posedge clk) begin
        if (CONJ_A != 0) begin
            product_re <= k1_high_weighted + k1_low_extended + k3_high_weighted + k3_low_extended;
        end else begin
            product_re <= k1_high_weighted + k1_low_extended - k3_high_weighted - k3_low_extended;
        end
        product_im <= k1_high_weighted + k1_low_extended + k2_high_weighted + k2_low_extended;
    end

    assign p_re = product_re;
    assign p_im = product_im;

endmodule
