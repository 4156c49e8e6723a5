// One lane of the tone engine, holding rows INDEX and INDEX + 4 of every tone.
// In pass 0 it interpolates the element from its window, in the middle passes it subtracts the
// scaled previous column, and in the final pass it applies the column scale. For every pass
// but the last it also sums the squared norm, the projections and the last row of each tone,
// which the scalar unit reduces across the four lanes.

module smi_lane #(
    parameter INDEX = 0
) (
    input clk,
    input rst,

    input [3:0] cfg_rows,
    input [2:0] cfg_cols,

    input tok_valid,
    input [2:0] tok_pass,
    input tok_final,
    input [1:0] tok_col,
    input tok_half,
    input [5:0] tok_tone,
    input tok_first,
    input tok_last,
    input [3:0] tok_weight,
    input [1:0] tok_slot_lo,
    input [1:0] tok_slot_hi,
    input [31:0] tok_src,
    input [35:0] tok_k,

    input fill_valid,
    input [1:0] fill_slot,
    input fill_pair,
    input [1:0] fill_shift,
    input fill_first,
    input [127:0] fill_data,

    output reg y_valid,
    output reg [31:0] y,
    output [2:0] y_pass,
    output y_final,
    output [1:0] y_col,
    output y_half,
    output [5:0] y_tone,

    output reg red_valid,
    output reg [2:0] red_pass,
    output reg [5:0] red_tone,
    output reg [32:0] red_e,
    output reg [67:0] red_p0,
    output reg [67:0] red_p1,
    output reg [67:0] red_p2,
    output reg [31:0] red_l,
    output reg red_l_valid
);

    // Latency: y leaves 6 cycles after its token enters, red_valid 10 cycles after the last token.

    localparam [1:0] ROW = INDEX;

    // cfg_cols is not used, since tok_final marks the last pass.

    // Token tag: {last, first, tone[5:0], half, col[1:0], final, pass[2:0]}
    localparam TAG = 15;

    // Entry registers
    reg valid_s1;
    reg [TAG-1:0] tag_s1;
    reg [3:0] weight_s1;
    reg [1:0] slot_lo_s1;
    reg [1:0] slot_hi_s1;
    reg [31:0] src_s1;
    reg [35:0] coef_s1;
    reg [2:0] rows_s1;

    always @(posedge clk) begin
        if (rst)
            valid_s1 <= 1'b0;
        else
            valid_s1 <= tok_valid;
    end

    always @(posedge clk) begin
        tag_s1 <= {tok_last, tok_first, tok_tone, tok_half, tok_col, tok_final, tok_pass};
        weight_s1 <= tok_weight;
        slot_lo_s1 <= tok_slot_lo;
        slot_hi_s1 <= tok_slot_hi;
        src_s1 <= tok_src;
        coef_s1 <= tok_k;
        rows_s1 <= cfg_rows[2:0];
    end

    wire [2:0] pass_s1 = tag_s1[2:0];
    wire final_s1 = tag_s1[3];
    wire [1:0] col_s1 = tag_s1[5:4];
    wire half_s1 = tag_s1[6];

    // Previous column
    // Column p - 1 passes through pass p unchanged, so it is taken here on entry rather than
    // from y, in time for column p two tokens later. Pass 0 never matches, and a load in the
    // last pass is harmless because every pass reloads before use.
    reg [31:0] previous_0;
    reg [31:0] previous_1;

    wire take_previous = valid_s1 & ({1'b0, col_s1} == pass_s1 - 3'd1);

    always @(posedge clk) begin
        if (take_previous & ~half_s1)
            previous_0 <= src_s1;
        if (take_previous & half_s1)
            previous_1 <= src_s1;
    end

    // Multiplier operands
    reg valid_s2;
    reg [TAG-1:0] tag_s2;
    reg [3:0] weight_s2;
    reg [1:0] slot_lo_s2;
    reg [1:0] slot_hi_s2;
    reg [31:0] src_s2;
    reg [3:0] exponent_s2;
    reg [31:0] operand_a_s2;
    reg [31:0] operand_b_s2;

    always @(posedge clk) begin
        if (rst)
            valid_s2 <= 1'b0;
        else
            valid_s2 <= valid_s1;
    end

    always @(posedge clk) begin
        tag_s2 <= tag_s1;
        weight_s2 <= weight_s1;
        slot_lo_s2 <= slot_lo_s1;
        slot_hi_s2 <= slot_hi_s1;
        src_s2 <= src_s1;
        exponent_s2 <= coef_s1[35:32];
        operand_a_s2 <= final_s1 ? src_s1 : (half_s1 ? previous_1 : previous_0);
        operand_b_s2 <= coef_s1[31:0];
    end

    // Scaled product, two cycles
    wire signed [32:0] product_re;
    wire signed [32:0] product_im;

    smi_cmul #(
        .CONJ_A(0)
    ) scale_multiplier (
        .clk(clk),
        .a_re(operand_a_s2[15:0]),
        .a_im(operand_a_s2[31:16]),
        .b_re(operand_b_s2[15:0]),
        .b_im(operand_b_s2[31:16]),
        .p_re(product_re),
        .p_im(product_im)
    );

    // Window and interpolation, three cycles
    wire [31:0] interpolated;

    smi_lane_window slots (
        .clk(clk),
        .rst(rst),
        .fill_valid(fill_valid),
        .fill_slot(fill_slot),
        .fill_pair(fill_pair),
        .fill_shift(fill_shift),
        .fill_first(fill_first),
        .fill_data(fill_data),
        .read_slot_lo(slot_lo_s2),
        .read_slot_hi(slot_hi_s2),
        .read_col(tag_s2[5:4]),
        .read_half(tag_s2[6]),
        .read_weight(weight_s2),
        .element(interpolated)
    );

    // Delay to the product
    reg valid_s3;
    reg valid_s4;
    reg [TAG-1:0] tag_s3;
    reg [TAG-1:0] tag_s4;
    reg [31:0] src_s3;
    reg [31:0] src_s4;
    reg [3:0] exponent_s3;
    reg [3:0] exponent_s4;

    always @(posedge clk) begin
        if (rst) begin
            valid_s3 <= 1'b0;
            valid_s4 <= 1'b0;
        end else begin
            valid_s3 <= valid_s2;
            valid_s4 <= valid_s3;
        end
    end

    always @(posedge clk) begin
        tag_s3 <= tag_s2;
        tag_s4 <= tag_s3;
        src_s3 <= src_s2;
        src_s4 <= src_s3;
        exponent_s3 <= exponent_s2;
        exponent_s4 <= exponent_s3;
    end

    wire [2:0] pass_s4 = tag_s4[2:0];
    wire final_s4 = tag_s4[3];
    wire [1:0] col_s4 = tag_s4[5:4];

    // Rounding shift
    // rnd(v, s) is computed as ((2v >> s) + 1) >> 1, which needs no rounding constant ahead of
    // the shifter and also holds for s = 0. Here s = 15 - e is the inverted exponent.
    wire signed [33:0] doubled_re = {product_re, 1'b0};
    wire signed [33:0] doubled_im = {product_im, 1'b0};
    wire [3:0] shift_s4 = ~exponent_s4;
    wire [33:0] shifted_re = doubled_re >>> shift_s4;
    wire [33:0] shifted_im = doubled_im >>> shift_s4;

    // A shifted value outside 19 bits saturates y whatever x is, so it is clamped to 19 bits
    // here and the adder of the next stage stays narrow.
    function [18:0] clamp_part;
        input [33:0] shifted;
        begin
            if (shifted[33:18] == {16{shifted[33]}})
                clamp_part = shifted[18:0];
            else
                clamp_part = {shifted[33], {18{~shifted[33]}}};
        end
    endfunction

    reg valid_s5;
    reg [TAG-1:0] tag_s5;
    reg [31:0] src_s5;
    reg [18:0] shifted_re_s5;
    reg [18:0] shifted_im_s5;
    reg interpolate_s5;
    reg through_s5;

    always @(posedge clk) begin
        if (rst)
            valid_s5 <= 1'b0;
        else
            valid_s5 <= valid_s4;
    end

    always @(posedge clk) begin
        tag_s5 <= tag_s4;
        src_s5 <= src_s4;
        shifted_re_s5 <= clamp_part(shifted_re);
        shifted_im_s5 <= clamp_part(shifted_im);
        interpolate_s5 <= pass_s4 == 3'd0;
        through_s5 <= ~final_s4 & ({1'b0, col_s4} < pass_s4);
    end

    wire final_s5 = tag_s5[3];

    // Update or scale, then saturate
    // The rounding increment enters as the carry, so x - rnd() and rnd() share one adder.
    function [15:0] scaled_part;
        input [15:0] source;
        input [18:0] shifted;
        input final_pass;
        reg [18:0] addend_source;
        reg [18:0] addend_product;
        reg carry;
        reg [18:0] total;
        begin
            addend_source = final_pass ? 19'd0 : {{3{source[15]}}, source};
            addend_product = final_pass ? {shifted[18], shifted[18:1]} : ~{shifted[18], shifted[18:1]};
            carry = final_pass ? shifted[0] : ~shifted[0];
            total = addend_source + addend_product + {18'd0, carry};
            if (total[18:15] == {4{total[18]}})
                scaled_part = total[15:0];
            else
                scaled_part = {total[18], {15{~total[18]}}};
        end
    endfunction

    wire [15:0] scaled_re = scaled_part(src_s5[15:0], shifted_re_s5, final_s5);
    wire [15:0] scaled_im = scaled_part(src_s5[31:16], shifted_im_s5, final_s5);

    // Lane output
    reg [TAG-1:0] tag_s6;

    always @(posedge clk) begin
        if (rst)
            y_valid <= 1'b0;
        else
            y_valid <= valid_s5;
    end

    always @(posedge clk) begin
        tag_s6 <= tag_s5;
        if (interpolate_s5)
            y <= interpolated;
        else if (through_s5)
            y <= src_s5;
        else
            y <= {scaled_im, scaled_re};
    end

    assign y_pass = tag_s6[2:0];
    assign y_final = tag_s6[3];
    assign y_col = tag_s6[5:4];
    assign y_half = tag_s6[6];
    assign y_tone = tag_s6[12:7];

    wire first_s6 = tag_s6[13];
    wire last_s6 = tag_s6[14];

    // Current column
    wire own_column = {1'b0, y_col} == y_pass;
    wire later_column = {1'b0, y_col} > y_pass;

    reg [31:0] current_0;
    reg [31:0] current_1;

    always @(posedge clk) begin
        if (y_valid & own_column & ~y_half)
            current_0 <= y;
        if (y_valid & own_column & y_half)
            current_1 <= y;
    end

    // Inner product operands
    // For column p both operands are y, so the real part of conj(y) * y is the squared norm
    // (at most 2^31 and never negative).
    wire [2:0] last_row = rows_s1 - 3'd1;

    reg sum_valid_s7;
    reg first_s7;
    reg half_s7;
    reg last_s7;
    reg [2:0] pass_s7;
    reg [5:0] tone_s7;
    reg energy_s7;
    reg project_s7;
    reg [1:0] entry_s7;
    reg row_s7;
    reg [31:0] inner_a_s7;
    reg [31:0] inner_b_s7;

    always @(posedge clk) begin
        if (rst)
            sum_valid_s7 <= 1'b0;
        else
            sum_valid_s7 <= y_valid & ~y_final;
    end

    always @(posedge clk) begin
        first_s7 <= first_s6;
        half_s7 <= y_half;
        last_s7 <= last_s6;
        pass_s7 <= y_pass;
        tone_s7 <= y_tone;
        energy_s7 <= own_column;
        project_s7 <= later_column;
        entry_s7 <= y_col - y_pass[1:0] - 2'd1;
        row_s7 <= own_column & (last_row == {y_half, ROW});
        inner_a_s7 <= own_column ? y : (y_half ? current_1 : current_0);
        inner_b_s7 <= y;
    end

    wire signed [32:0] inner_re;
    wire signed [32:0] inner_im;

    smi_cmul #(
        .CONJ_A(1)
    ) inner_multiplier (
        .clk(clk),
        .a_re(inner_a_s7[15:0]),
        .a_im(inner_a_s7[31:16]),
        .b_re(inner_b_s7[15:0]),
        .b_im(inner_b_s7[31:16]),
        .p_re(inner_re),
        .p_im(inner_im)
    );

    // Delay to the inner product
    // The last row is taken at the same stage as the sums, because the next tone can reach
    // that row again before red_valid.
    reg sum_valid_s8;
    reg sum_valid_s9;
    reg first_s8;
    reg first_s9;
    reg half_s8;
    reg half_s9;
    reg last_s8;
    reg last_s9;
    reg [2:0] pass_s8;
    reg [2:0] pass_s9;
    reg [5:0] tone_s8;
    reg [5:0] tone_s9;
    reg energy_s8;
    reg energy_s9;
    reg project_s8;
    reg project_s9;
    reg [1:0] entry_s8;
    reg [1:0] entry_s9;
    reg row_s8;
    reg row_s9;
    reg [31:0] element_s8;
    reg [31:0] element_s9;

    always @(posedge clk) begin
        if (rst) begin
            sum_valid_s8 <= 1'b0;
            sum_valid_s9 <= 1'b0;
        end else begin
            sum_valid_s8 <= sum_valid_s7;
            sum_valid_s9 <= sum_valid_s8;
        end
    end

    always @(posedge clk) begin
        first_s8 <= first_s7;
        first_s9 <= first_s8;
        half_s8 <= half_s7;
        half_s9 <= half_s8;
        last_s8 <= last_s7;
        last_s9 <= last_s8;
        pass_s8 <= pass_s7;
        pass_s9 <= pass_s8;
        tone_s8 <= tone_s7;
        tone_s9 <= tone_s8;
        energy_s8 <= energy_s7;
        energy_s9 <= energy_s8;
        project_s8 <= project_s7;
        project_s9 <= project_s8;
        entry_s8 <= entry_s7;
        entry_s9 <= entry_s8;
        row_s8 <= row_s7;
        row_s9 <= row_s8;
        element_s8 <= inner_b_s7;
        element_s9 <= element_s8;
    end

    // Pair sums
    // Each sum of a tone and pass takes exactly two products, half 0 and then half 1 of one
    // column. Every product is parked in pending, and the half 1 token adds the parked one to
    // its own, so no select sits ahead of the adder. The clear at the first token leaves
    // unused projections at zero.
    reg [65:0] pending;

    always @(posedge clk) begin
        if (sum_valid_s9)
            pending <= {inner_im, inner_re};
    end

    wire [33:0] pair_re = {pending[32], pending[32:0]} + {inner_re[32], inner_re};
    wire [33:0] pair_im = {pending[65], pending[65:33]} + {inner_im[32], inner_im};
    wire [67:0] pair_sum = {pair_im, pair_re};

    wire write_pair = sum_valid_s9 & half_s9;

    always @(posedge clk) begin
        if (write_pair & energy_s9)
            red_e <= pair_re[32:0];
        if (sum_valid_s9 & first_s9)
            red_p0 <= 68'd0;
        else if (write_pair & project_s9 & entry_s9 == 2'd0)
            red_p0 <= pair_sum;
        if (sum_valid_s9 & first_s9)
            red_p1 <= 68'd0;
        else if (write_pair & project_s9 & entry_s9 == 2'd1)
            red_p1 <= pair_sum;
        if (sum_valid_s9 & first_s9)
            red_p2 <= 68'd0;
        else if (write_pair & project_s9 & entry_s9 == 2'd2)
            red_p2 <= pair_sum;
        if (sum_valid_s9 & row_s9)
            red_l <= element_s9;
    end

    // Reduction valid
    wire hold_last_row = last_row[1:0] == ROW;

    always @(posedge clk) begin
        if (rst) begin
            red_valid <= 1'b0;
            red_l_valid <= 1'b0;
        end else begin
            red_valid <= sum_valid_s9 & last_s9;
            red_l_valid <= sum_valid_s9 & last_s9 & hold_last_row;
        end
    end

    always @(posedge clk) begin
        if (sum_valid_s9 & last_s9) begin
            red_pass <= pass_s9;
            red_tone <= tone_s9;
        end
    end

endmodule
