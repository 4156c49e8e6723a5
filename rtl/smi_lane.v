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

    // Latency: y leaves 8 cycles after its token enters, red_valid 14 cycles after the last token.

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

    // The multiplier operand is chosen on entry, so its pre-adds start from a flop. The
    // previous column is already loaded then, since its token came at least two cycles earlier.
    reg [31:0] scale_operand_s1;

    always @(posedge clk) begin
        if (tok_final)
            scale_operand_s1 <= tok_src;
        else if (tok_half)
            scale_operand_s1 <= previous_1;
        else
            scale_operand_s1 <= previous_0;
    end

    // Scaled product, four cycles
    wire [32:0] product_re;
    wire [32:0] product_im;

    smi_lane_cmul #(
        .CONJ_A(0)
    ) scale_multiplier (
        .clk(clk),
        .a_re(scale_operand_s1[15:0]),
        .a_im(scale_operand_s1[31:16]),
        .b_re(coef_s1[15:0]),
        .b_im(coef_s1[31:16]),
        .p_re(product_re),
        .p_im(product_im)
    );

    // Delay to the product
    reg valid_s2;
    reg valid_s3;
    reg valid_s4;
    reg valid_s5;
    reg [TAG-1:0] tag_s2;
    reg [TAG-1:0] tag_s3;
    reg [TAG-1:0] tag_s4;
    reg [TAG-1:0] tag_s5;
    reg [3:0] weight_s2;
    reg [1:0] slot_lo_s2;
    reg [1:0] slot_hi_s2;
    reg [31:0] src_s2;
    reg [31:0] src_s3;
    reg [31:0] src_s4;
    reg [31:0] src_s5;
    reg [3:0] exponent_s2;
    reg [3:0] exponent_s3;
    reg [3:0] exponent_s4;
    reg [3:0] exponent_s5;

    always @(posedge clk) begin
        if (rst) begin
            valid_s2 <= 1'b0;
            valid_s3 <= 1'b0;
            valid_s4 <= 1'b0;
            valid_s5 <= 1'b0;
        end else begin
            valid_s2 <= valid_s1;
            valid_s3 <= valid_s2;
            valid_s4 <= valid_s3;
            valid_s5 <= valid_s4;
        end
    end

    always @(posedge clk) begin
        tag_s2 <= tag_s1;
        tag_s3 <= tag_s2;
        tag_s4 <= tag_s3;
        tag_s5 <= tag_s4;
        weight_s2 <= weight_s1;
        slot_lo_s2 <= slot_lo_s1;
        slot_hi_s2 <= slot_hi_s1;
        src_s2 <= src_s1;
        src_s3 <= src_s2;
        src_s4 <= src_s3;
        src_s5 <= src_s4;
        exponent_s2 <= coef_s1[35:32];
        exponent_s3 <= exponent_s2;
        exponent_s4 <= exponent_s3;
        exponent_s5 <= exponent_s4;
    end

    // Window and interpolation, four cycles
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

    wire [2:0] pass_s5 = tag_s5[2:0];
    wire final_s5 = tag_s5[3];
    wire [1:0] col_s5 = tag_s5[5:4];

    // Rounding shift
    // rnd(v, s) is computed as ((2v >> s) + 1) >> 1, which needs no rounding constant ahead of
    // the shifter and also holds for s = 0. Here s = 15 - e is the inverted exponent.
    wire signed [33:0] doubled_re = {product_re, 1'b0};
    wire signed [33:0] doubled_im = {product_im, 1'b0};
    wire [3:0] shift_s5 = ~exponent_s5;
    wire [33:0] shifted_re = doubled_re >>> shift_s5;
    wire [33:0] shifted_im = doubled_im >>> shift_s5;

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

    // Addends of x - rnd() or of rnd() alone
    // With v = shifted, rnd() = (v >> 1) + v[0], so x - rnd() = x + ~(v >> 1) + ~v[0]. The
    // final pass adds (v >> 1) + v[0] to zero instead. The register keeps 19 bits and the
    // sign is extended at the adder, because a twentieth flop would only copy bit 18.
    function [18:0] product_addend;
        input [18:0] clamped;
        input final_pass;
        begin
            product_addend = final_pass ? clamped : ~clamped;
        end
    endfunction

    wire [18:0] clamped_re = clamp_part(shifted_re);
    wire [18:0] clamped_im = clamp_part(shifted_im);

    reg valid_s6;
    reg [TAG-1:0] tag_s6;
    reg [31:0] source_s6;
    reg [18:0] addend_re_s6;
    reg [18:0] addend_im_s6;
    reg interpolate_s6;
    reg through_s6;

    always @(posedge clk) begin
        if (rst)
            valid_s6 <= 1'b0;
        else
            valid_s6 <= valid_s5;
    end

    always @(posedge clk) begin
        tag_s6 <= tag_s5;
        source_s6 <= final_s5 ? 32'd0 : src_s5;
        addend_re_s6 <= product_addend(clamped_re, final_s5);
        addend_im_s6 <= product_addend(clamped_im, final_s5);
        interpolate_s6 <= pass_s5 == 3'd0;
        through_s6 <= ~final_s5 & ({1'b0, col_s5} < pass_s5);
    end

    // Update or scale, then saturate
    // The low bit of each addend is the rounding bit, so {x, c} + {p, c} is twice x + p + c
    // and one adder forms the whole sum. A through token is never final, so source_s6 is x.
    function [15:0] scaled_part;
        input [15:0] source;
        input [19:0] addend;
        reg [19:0] total;
        begin
            total = {{3{source[15]}}, source, addend[0]} + addend;
            if (total[19:16] == {4{total[19]}})
                scaled_part = total[16:1];
            else
                scaled_part = {total[19], {15{~total[19]}}};
        end
    endfunction

    reg valid_s7;
    reg [TAG-1:0] tag_s7;
    reg [31:0] result_s7;
    reg [31:0] interpolated_s7;
    reg interpolate_s7;

    always @(posedge clk) begin
        if (rst)
            valid_s7 <= 1'b0;
        else
            valid_s7 <= valid_s6;
    end

    // The window element arrives a cycle ahead of the scaled one and waits here.
    always @(posedge clk) begin
        tag_s7 <= tag_s6;
        interpolate_s7 <= interpolate_s6;
        interpolated_s7 <= interpolated;
        if (through_s6)
            result_s7 <= source_s6;
        else
            result_s7 <= {scaled_part(source_s6[31:16], {addend_im_s6[18], addend_im_s6}), scaled_part(source_s6[15:0], {addend_re_s6[18], addend_re_s6})};
    end

    wire [2:0] pass_s7 = tag_s7[2:0];
    wire [1:0] col_s7 = tag_s7[5:4];
    wire half_s7 = tag_s7[6];

    // Lane output
    reg [TAG-1:0] tag_s8;

    always @(posedge clk) begin
        if (rst)
            y_valid <= 1'b0;
        else
            y_valid <= valid_s7;
    end

    wire [31:0] y_next = interpolate_s7 ? interpolated_s7 : result_s7;

    always @(posedge clk) begin
        tag_s8 <= tag_s7;
        y <= y_next;
    end

    assign y_pass = tag_s8[2:0];
    assign y_final = tag_s8[3];
    assign y_col = tag_s8[5:4];
    assign y_half = tag_s8[6];
    assign y_tone = tag_s8[12:7];

    wire first_s8 = tag_s8[13];
    wire last_s8 = tag_s8[14];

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

    // Inner product, four cycles
    // For column p both operands are y, so the real part of conj(y) * y is the squared norm
    // (at most 2^31 and never negative). The first operand is chosen a stage early, like the
    // scale operand, and the current column is loaded by then.
    reg [31:0] inner_operand_s8;

    always @(posedge clk) begin
        if ({1'b0, col_s7} == pass_s7)
            inner_operand_s8 <= y_next;
        else if (half_s7)
            inner_operand_s8 <= current_1;
        else
            inner_operand_s8 <= current_0;
    end

    // The second operand is a private copy of y, because y also drives the long nets to the
    // expanded store and the output stage. Its load enable keeps synthesis from merging the
    // copy back into y.
    reg [31:0] inner_y_s8;

    always @(posedge clk) begin
        if (valid_s7 & ~tag_s7[3])
            inner_y_s8 <= y_next;
    end

    wire [32:0] inner_re;
    wire [32:0] inner_im;

    smi_lane_cmul #(
        .CONJ_A(1)
    ) inner_multiplier (
        .clk(clk),
        .a_re(inner_operand_s8[15:0]),
        .a_im(inner_operand_s8[31:16]),
        .b_re(inner_y_s8[15:0]),
        .b_im(inner_y_s8[31:16]),
        .p_re(inner_re),
        .p_im(inner_im)
    );

    // Delay to the inner product
    // The last row is carried to the same stage as the sums, because the next tone can reach
    // that row again before red_valid.
    wire [2:0] last_row = rows_s1 - 3'd1;

    reg sum_valid_s9;
    reg sum_valid_s10;
    reg sum_valid_s11;
    reg sum_valid_s12;
    reg first_s9;
    reg first_s10;
    reg first_s11;
    reg first_s12;
    reg half_s9;
    reg half_s10;
    reg half_s11;
    reg half_s12;
    reg last_s9;
    reg last_s10;
    reg last_s11;
    reg last_s12;
    reg [2:0] pass_s9;
    reg [2:0] pass_s10;
    reg [2:0] pass_s11;
    reg [2:0] pass_s12;
    reg [2:0] pass_s13;
    reg [5:0] tone_s9;
    reg [5:0] tone_s10;
    reg [5:0] tone_s11;
    reg [5:0] tone_s12;
    reg [5:0] tone_s13;
    reg energy_s9;
    reg energy_s10;
    reg energy_s11;
    reg energy_s12;
    reg project_s9;
    reg project_s10;
    reg project_s11;
    reg project_s12;
    reg [1:0] entry_s9;
    reg [1:0] entry_s10;
    reg [1:0] entry_s11;
    reg [1:0] entry_s12;
    reg row_s9;
    reg row_s10;
    reg row_s11;
    reg row_s12;
    reg [31:0] element_s9;
    reg [31:0] element_s10;
    reg [31:0] element_s11;
    reg [31:0] element_s12;
    reg [31:0] element_s13;

    always @(posedge clk) begin
        if (rst) begin
            sum_valid_s9 <= 1'b0;
            sum_valid_s10 <= 1'b0;
            sum_valid_s11 <= 1'b0;
            sum_valid_s12 <= 1'b0;
        end else begin
            sum_valid_s9 <= y_valid & ~y_final;
            sum_valid_s10 <= sum_valid_s9;
            sum_valid_s11 <= sum_valid_s10;
            sum_valid_s12 <= sum_valid_s11;
        end
    end

    always @(posedge clk) begin
        first_s9 <= first_s8;
        first_s10 <= first_s9;
        first_s11 <= first_s10;
        first_s12 <= first_s11;
        half_s9 <= y_half;
        half_s10 <= half_s9;
        half_s11 <= half_s10;
        half_s12 <= half_s11;
        last_s9 <= last_s8;
        last_s10 <= last_s9;
        last_s11 <= last_s10;
        last_s12 <= last_s11;
        pass_s9 <= y_pass;
        pass_s10 <= pass_s9;
        pass_s11 <= pass_s10;
        pass_s12 <= pass_s11;
        pass_s13 <= pass_s12;
        tone_s9 <= y_tone;
        tone_s10 <= tone_s9;
        tone_s11 <= tone_s10;
        tone_s12 <= tone_s11;
        tone_s13 <= tone_s12;
        energy_s9 <= own_column;
        energy_s10 <= energy_s9;
        energy_s11 <= energy_s10;
        energy_s12 <= energy_s11;
        project_s9 <= later_column;
        project_s10 <= project_s9;
        project_s11 <= project_s10;
        project_s12 <= project_s11;
        entry_s9 <= y_col - y_pass[1:0] - 2'd1;
        entry_s10 <= entry_s9;
        entry_s11 <= entry_s10;
        entry_s12 <= entry_s11;
        row_s9 <= own_column & (last_row == {y_half, ROW});
        row_s10 <= row_s9;
        row_s11 <= row_s10;
        row_s12 <= row_s11;
        element_s9 <= inner_y_s8;
        element_s10 <= element_s9;
        element_s11 <= element_s10;
        element_s12 <= element_s11;
        element_s13 <= element_s12;
    end

    // Pair sums
    // Each sum of a tone and pass takes exactly two products, half 0 and then half 1 of one
    // column. Every product is parked in pending and added to the next one, and only the sum
    // of a half 1 token is kept. The clear at the first token leaves unused projections at zero.
    // The 34-bit sum is split over two cycles at bit 17, so that each adder stays short.
    reg [65:0] pending;

    always @(posedge clk) begin
        if (sum_valid_s12)
            pending <= {inner_im, inner_re};
    end

    reg [17:0] low_re_s13;
    reg [17:0] low_im_s13;
    reg [31:0] high_re_s13;
    reg [31:0] high_im_s13;

    always @(posedge clk) begin
        low_re_s13 <= {1'b0, pending[16:0]} + {1'b0, inner_re[16:0]};
        low_im_s13 <= {1'b0, pending[49:33]} + {1'b0, inner_im[16:0]};
        high_re_s13 <= {pending[32:17], inner_re[32:17]};
        high_im_s13 <= {pending[65:50], inner_im[32:17]};
    end

    // The carry from the low half enters as the low bit of both addends.
    function [16:0] high_sum;
        input [31:0] halves;
        input carry;
        reg [17:0] total;
        begin
            total = {halves[31], halves[31:16], carry} + {halves[15], halves[15:0], carry};
            high_sum = total[17:1];
        end
    endfunction

    wire [33:0] pair_re = {high_sum(high_re_s13, low_re_s13[17]), low_re_s13[16:0]};
    wire [33:0] pair_im = {high_sum(high_im_s13, low_im_s13[17]), low_im_s13[16:0]};
    wire [67:0] pair_sum = {pair_im, pair_re};

    // Sum updates, decoded alongside the pair sum
    reg clear_s13;
    reg load_energy_s13;
    reg [2:0] load_projection_s13;
    reg load_row_s13;
    reg reduce_s13;

    always @(posedge clk) begin
        if (rst) begin
            clear_s13 <= 1'b0;
            load_energy_s13 <= 1'b0;
            load_projection_s13 <= 3'd0;
            load_row_s13 <= 1'b0;
            reduce_s13 <= 1'b0;
        end else begin
            clear_s13 <= sum_valid_s12 & first_s12;
            load_energy_s13 <= sum_valid_s12 & half_s12 & energy_s12;
            load_projection_s13[0] <= sum_valid_s12 & half_s12 & project_s12 & (entry_s12 == 2'd0);
            load_projection_s13[1] <= sum_valid_s12 & half_s12 & project_s12 & (entry_s12 == 2'd1);
            load_projection_s13[2] <= sum_valid_s12 & half_s12 & project_s12 & (entry_s12 == 2'd2);
            load_row_s13 <= sum_valid_s12 & row_s12;
            reduce_s13 <= sum_valid_s12 & last_s12;
        end
    end

    always @(posedge clk) begin
        if (load_energy_s13)
            red_e <= pair_re[32:0];
        if (clear_s13)
            red_p0 <= 68'd0;
        else if (load_projection_s13[0])
            red_p0 <= pair_sum;
        if (clear_s13)
            red_p1 <= 68'd0;
        else if (load_projection_s13[1])
            red_p1 <= pair_sum;
        if (clear_s13)
            red_p2 <= 68'd0;
        else if (load_projection_s13[2])
            red_p2 <= pair_sum;
        if (load_row_s13)
            red_l <= element_s13;
    end

    // Reduction valid
    wire hold_last_row = last_row[1:0] == ROW;

    always @(posedge clk) begin
        if (rst) begin
            red_valid <= 1'b0;
            red_l_valid <= 1'b0;
        end else begin
            red_valid <= reduce_s13;
            red_l_valid <= reduce_s13 & hold_last_row;
        end
    end

    always @(posedge clk) begin
        if (reduce_s13) begin
            red_pass <= pass_s13;
            red_tone <= tone_s13;
        end
    end

endmodule
