// Exact complex product a * b, or conj(a) * b with CONJ_A = 1, four edges after its operands.
// The operands are taken with their pre-adds on the first edge. The second edge holds re and im
// as three words each, from radix-4 Booth rows of the three real products. The third edge holds
// the low 17 bits of each sum and the last two words of its high part, and the fourth the sums.

module smi_lane_cmul #(
    parameter CONJ_A = 0
) (
    input clk,
    input [15:0] a_re,
    input [15:0] a_im,
    input [15:0] b_re,
    input [15:0] b_im,
    output reg [32:0] p_re,
    output reg [32:0] p_im
);

    // k1 = b.re * (a.re + a.im), k2 = a.re * (b.im - b.re), k3 = a.im * (b.re + b.im)
    // re = k1 - k3 and im = k1 + k2. For conj(a) the first pre-add is a.re - a.im and re = k1 + k3.

    // Operands and pre-adds
    wire [16:0] a_re_wide = {a_re[15], a_re};
    wire [16:0] a_im_wide = {a_im[15], a_im};
    wire [16:0] b_re_wide = {b_re[15], b_re};
    wire [16:0] b_im_wide = {b_im[15], b_im};

    reg [15:0] factor_1;
    reg [15:0] factor_2;
    reg [15:0] factor_3;
    reg [16:0] multiplicand_1;
    reg [16:0] multiplicand_2;
    reg [16:0] multiplicand_3;

    always @(posedge clk) begin
        factor_1 <= b_re;
        factor_2 <= a_re;
        factor_3 <= a_im;
        if (CONJ_A != 0)
            multiplicand_1 <= a_re_wide - a_im_wide;
        else
            multiplicand_1 <= a_re_wide + a_im_wide;
        multiplicand_2 <= b_im_wide - b_re_wide;
        multiplicand_3 <= b_re_wide + b_im_wide;
    end

    // Booth products in carry-save form
    // Each product is eight radix-4 Booth rows of the 17-bit multiplicand, sign-extended to 33
    // bits, plus the row negation ones, which sit in the free low bits of the next row. The nine
    // rows go through a four-level carry-save tree, and the pair {carry, sum} is returned.
    function [65:0] booth_product;
        input [15:0] factor;
        input [16:0] multiplicand;
        reg [17:0] factor_bits;
        reg [17:0] single;
        reg [17:0] selected;
        reg [32:0] rows [0:8];
        reg [32:0] level_1 [0:5];
        reg [32:0] level_2 [0:3];
        reg [32:0] level_3 [0:2];
        reg [32:0] level_4 [0:1];
        reg negative;
        reg one;
        reg two;
        integer digit;
        begin
            factor_bits = {factor[15], factor, 1'b0};
            single = {multiplicand[16], multiplicand};
            for (digit = 0; digit < 9; digit = digit + 1)
                rows[digit] = 33'd0;
            for (digit = 0; digit < 8; digit = digit + 1) begin
                negative = factor_bits[2*digit+2];
                one = factor_bits[2*digit+1] ^ factor_bits[2*digit];
                two = (factor_bits[2*digit+2] & ~factor_bits[2*digit+1] & ~factor_bits[2*digit]) | (~factor_bits[2*digit+2] & factor_bits[2*digit+1] & factor_bits[2*digit]);
                selected = ({18{one}} & single) | ({18{two}} & {single[16:0], 1'b0});
                selected = selected ^ {18{negative}};
                rows[digit] = rows[digit] | ({{15{selected[17]}}, selected} << (2*digit));
                rows[digit+1] = rows[digit+1] | ({32'd0, negative} << (2*digit));
            end

            for (digit = 0; digit < 3; digit = digit + 1) begin
                level_1[2*digit] = rows[3*digit] ^ rows[3*digit+1] ^ rows[3*digit+2];
                level_1[2*digit+1] = ((rows[3*digit] & rows[3*digit+1]) | (rows[3*digit] & rows[3*digit+2]) | (rows[3*digit+1] & rows[3*digit+2])) << 1;
            end
            for (digit = 0; digit < 2; digit = digit + 1) begin
                level_2[2*digit] = level_1[3*digit] ^ level_1[3*digit+1] ^ level_1[3*digit+2];
                level_2[2*digit+1] = ((level_1[3*digit] & level_1[3*digit+1]) | (level_1[3*digit] & level_1[3*digit+2]) | (level_1[3*digit+1] & level_1[3*digit+2])) << 1;
            end
            level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
            level_3[1] = ((level_2[0] & level_2[1]) | (level_2[0] & level_2[2]) | (level_2[1] & level_2[2])) << 1;
            level_3[2] = level_2[3];
            level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
            level_4[1] = ((level_3[0] & level_3[1]) | (level_3[0] & level_3[2]) | (level_3[1] & level_3[2])) << 1;
            booth_product = {level_4[1], level_4[0]};
        end
    endfunction

    wire [32:0] sum_1;
    wire [32:0] carry_1;
    wire [32:0] sum_2;
    wire [32:0] carry_2;
    wire [32:0] sum_3;
    wire [32:0] carry_3;

    assign {carry_1, sum_1} = booth_product(factor_1, multiplicand_1);
    assign {carry_2, sum_2} = booth_product(factor_2, multiplicand_2);
    assign {carry_3, sum_3} = booth_product(factor_3, multiplicand_3);

    // First compression level
    // All sums are modulo 2^33, which holds every exact product. For re = k1 - k3 the two
    // carry-save words of k3 are inverted, and the two missing ones enter as the free low bits
    // of the two carry words.
    wire subtract = CONJ_A == 0;
    wire [32:0] third_re = subtract ? ~sum_3 : sum_3;
    wire [32:0] fourth_re = subtract ? ~carry_3 : carry_3;

    wire [32:0] inner_sum_re = sum_1 ^ carry_1 ^ third_re;
    wire [32:0] inner_carry_re = {(sum_1[31:0] & carry_1[31:0]) | (sum_1[31:0] & third_re[31:0]) | (carry_1[31:0] & third_re[31:0]), subtract};
    wire [32:0] inner_sum_im = sum_1 ^ carry_1 ^ sum_2;
    wire [32:0] inner_carry_im = {(sum_1[31:0] & carry_1[31:0]) | (sum_1[31:0] & sum_2[31:0]) | (carry_1[31:0] & sum_2[31:0]), 1'b0};

    reg [32:0] sum_re_s2;
    reg [32:0] carry_re_s2;
    reg [32:0] rest_re_s2;
    reg [32:0] sum_im_s2;
    reg [32:0] carry_im_s2;
    reg [32:0] rest_im_s2;

    always @(posedge clk) begin
        sum_re_s2 <= inner_sum_re;
        carry_re_s2 <= inner_carry_re;
        rest_re_s2 <= fourth_re;
        sum_im_s2 <= inner_sum_im;
        carry_im_s2 <= inner_carry_im;
        rest_im_s2 <= carry_2;
    end

    // Second level and the carry-propagate adds
    wire [32:0] outer_sum_re = sum_re_s2 ^ carry_re_s2 ^ rest_re_s2;
    wire [32:0] outer_carry_re = {(sum_re_s2[31:0] & carry_re_s2[31:0]) | (sum_re_s2[31:0] & rest_re_s2[31:0]) | (carry_re_s2[31:0] & rest_re_s2[31:0]), subtract};
    wire [32:0] outer_sum_im = sum_im_s2 ^ carry_im_s2 ^ rest_im_s2;
    wire [32:0] outer_carry_im = {(sum_im_s2[31:0] & carry_im_s2[31:0]) | (sum_im_s2[31:0] & rest_im_s2[31:0]) | (carry_im_s2[31:0] & rest_im_s2[31:0]), 1'b0};

    // The final adds are split at bit 17 over two cycles, since synthesis maps each as a
    // ripple chain that would otherwise take most of a cycle.
    reg [17:0] low_re_s3;
    reg [17:0] low_im_s3;
    reg [31:0] high_re_s3;
    reg [31:0] high_im_s3;

    always @(posedge clk) begin
        low_re_s3 <= {1'b0, outer_sum_re[16:0]} + {1'b0, outer_carry_re[16:0]};
        low_im_s3 <= {1'b0, outer_sum_im[16:0]} + {1'b0, outer_carry_im[16:0]};
        high_re_s3 <= {outer_sum_re[32:17], outer_carry_re[32:17]};
        high_im_s3 <= {outer_sum_im[32:17], outer_carry_im[32:17]};
    end

    // The low carry enters as the low bit of both addends.
    function [15:0] high_sum;
        input [31:0] halves;
        input carry;
        reg [16:0] total;
        begin
            total = {halves[31:16], carry} + {halves[15:0], carry};
            high_sum = total[16:1];
        end
    endfunction

    always @(posedge clk) begin
        p_re <= {high_sum(high_re_s3, low_re_s3[17]), low_re_s3[16:0]};
        p_im <= {high_sum(high_im_s3, low_im_s3[17]), low_im_s3[16:0]};
    end

endmodule
