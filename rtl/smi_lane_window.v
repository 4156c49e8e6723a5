// Window of smoothed groups for one lane and the interpolation between two of its slots.
// Each of the 24 elements (3 slots, 4 columns, 2 halves) is an accumulator of two 18-bit parts
// that the filler builds up from one to three weighted group reads. A read at the slot, column
// and half inputs samples the window in that cycle and gives the interpolated element four
// cycles later.

module smi_lane_window (
    input clk,
    input rst,

    input fill_valid,
    input [1:0] fill_slot,
    input fill_pair,
    input [1:0] fill_shift,
    input fill_first,
    input [127:0] fill_data,

    input [1:0] read_slot_lo,
    input [1:0] read_slot_hi,
    input [1:0] read_col,
    input read_half,
    input [3:0] read_weight,

    output reg [31:0] element
);

    // Fill entry registers
    // The target group {slot, pair} is decoded here into a write enable and a read select per
    // group. The read select is low for the first fill, which then adds to zero, so fill_first
    // itself drives only the rounding constant.
    reg [5:0] fill_target;
    reg [5:0] fill_source;
    reg [1:0] fill_shift_s1;
    reg fill_first_s1;
    reg [127:0] fill_data_s1;

    integer decode;

    always @(posedge clk) begin
        for (decode = 0; decode < 6; decode = decode + 1) begin
            if (rst) begin
                fill_target[decode] <= 1'b0;
                fill_source[decode] <= 1'b0;
            end else begin
                fill_target[decode] <= fill_valid & ({fill_slot, fill_pair} == decode[2:0]);
                fill_source[decode] <= fill_valid & ~fill_first & ({fill_slot, fill_pair} == decode[2:0]);
            end
        end
    end

    always @(posedge clk) begin
        fill_shift_s1 <= fill_shift;
        fill_first_s1 <= fill_first;
        fill_data_s1 <= fill_data;
    end

    // Window storage
    // Element {slot, col, half} sits at index 8*slot + 2*col + half as {im[17:0], re[17:0]}, so
    // the four elements of one fill (one slot and column pair) are the group of four at
    // 4*(2*slot + pair).
    reg [863:0] window;

    reg [143:0] fill_current;
    integer group;

    always @(*) begin
        fill_current = 144'd0;
        for (group = 0; group < 6; group = group + 1)
            fill_current = fill_current | (window[group*144 +: 144] & {144{fill_source[group]}});
    end

    // Accumulate one fill
    // The first fill starts from 2 rather than 0, so the stored value is acc + 2 and the
    // rounded window value (acc + 2) >> 2 is simply its top 16 bits. The sum stays below
    // 4 * 32767 + 3 and cannot wrap.
    wire [143:0] fill_update;

    genvar part;
    generate
        for (part = 0; part < 8; part = part + 1) begin : accumulate
            wire [15:0] sample = fill_data_s1[part*16 +: 16];
            wire [17:0] weighted = {{2{sample[15]}}, sample} << fill_shift_s1;
            wire [17:0] previous = fill_current[(part/2)*36 + (part%2)*18 +: 18] | {16'd0, fill_first_s1, 1'b0};
            assign fill_update[(part/2)*36 + (part%2)*18 +: 18] = previous + weighted;
        end
    endgenerate

    integer target;

    always @(posedge clk) begin
        for (target = 0; target < 6; target = target + 1)
            if (fill_target[target])
                window[target*144 +: 144] <= fill_update;
    end

    // Column and half within each slot
    wire [2:0] column_half = {read_col, read_half};

    reg [107:0] slot_element;
    integer slot;
    integer item;

    always @(*) begin
        slot_element = 108'd0;
        for (slot = 0; slot < 3; slot = slot + 1)
            for (item = 0; item < 8; item = item + 1)
                slot_element[slot*36 +: 36] = slot_element[slot*36 +: 36] | (window[(slot*8 + item)*36 +: 36] & {36{column_half == item[2:0]}});
    end

    reg [107:0] slot_element_s3;
    reg [1:0] slot_lo_s3;
    reg [1:0] slot_hi_s3;
    reg [3:0] weight_s3;

    always @(posedge clk) begin
        slot_element_s3 <= slot_element;
        slot_lo_s3 <= read_slot_lo;
        slot_hi_s3 <= read_slot_hi;
        weight_s3 <= read_weight;
    end

    // Slot choice and difference
    reg [35:0] window_lo;
    reg [35:0] window_hi;
    integer choice;

    always @(*) begin
        window_lo = 36'd0;
        window_hi = 36'd0;
        for (choice = 0; choice < 3; choice = choice + 1) begin
            window_lo = window_lo | (slot_element_s3[choice*36 +: 36] & {36{slot_lo_s3 == choice[1:0]}});
            window_hi = window_hi | (slot_element_s3[choice*36 +: 36] & {36{slot_hi_s3 == choice[1:0]}});
        end
    end

    wire [15:0] level_lo_re = window_lo[17:2];
    wire [15:0] level_lo_im = window_lo[35:20];
    wire [15:0] level_hi_re = window_hi[17:2];
    wire [15:0] level_hi_im = window_hi[35:20];

    reg [16:0] difference_re_s4;
    reg [16:0] difference_im_s4;
    reg [15:0] base_re_s4;
    reg [15:0] base_im_s4;
    reg [3:0] weight_s4;

    always @(posedge clk) begin
        difference_re_s4 <= {level_hi_re[15], level_hi_re} - {level_lo_re[15], level_lo_re};
        difference_im_s4 <= {level_hi_im[15], level_hi_im} - {level_lo_im[15], level_lo_im};
        base_re_s4 <= level_lo_re;
        base_im_s4 <= level_lo_im;
        weight_s4 <= weight_s3;
    end

    // Weighted difference in carry-save form
    // base + (w * d + 8) >> 4 is formed as {base, 8} plus the four rows of w * d, which a
    // three-level carry-save tree reduces to two words. The result lies between the two window
    // values for w up to 15, so sat16 never acts and only bits 19 to 4 are kept.
    function [39:0] weighted_rows;
        input [15:0] base;
        input [16:0] difference;
        input [3:0] weight;
        reg [19:0] rows [0:4];
        reg [19:0] sum_1;
        reg [19:0] carry_1;
        reg [19:0] sum_2;
        reg [19:0] carry_2;
        reg [19:0] sum_3;
        reg [19:0] carry_3;
        integer bit_index;
        begin
            rows[0] = {base, 4'b1000};
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
                rows[bit_index+1] = ({{3{difference[16]}}, difference} & {20{weight[bit_index]}}) << bit_index;
            sum_1 = rows[0] ^ rows[1] ^ rows[2];
            carry_1 = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
            sum_2 = sum_1 ^ carry_1 ^ rows[3];
            carry_2 = ((sum_1 & carry_1) | (sum_1 & rows[3]) | (carry_1 & rows[3])) << 1;
            sum_3 = sum_2 ^ carry_2 ^ rows[4];
            carry_3 = ((sum_2 & carry_2) | (sum_2 & rows[4]) | (carry_2 & rows[4])) << 1;
            weighted_rows = {carry_3, sum_3};
        end
    endfunction

    // Bits 3 to 0 of the carry word are always zero, so the low four bits of the sum never
    // carry into bit 4 and only bits 19 to 4 of each word are kept.
    wire [39:0] weighted_re = weighted_rows(base_re_s4, difference_re_s4, weight_s4);
    wire [39:0] weighted_im = weighted_rows(base_im_s4, difference_im_s4, weight_s4);

    reg [31:0] rows_re_s5;
    reg [31:0] rows_im_s5;

    always @(posedge clk) begin
        rows_re_s5 <= {weighted_re[39:24], weighted_re[19:4]};
        rows_im_s5 <= {weighted_im[39:24], weighted_im[19:4]};
    end

    // Interpolated element
    always @(posedge clk) begin
        element[15:0] <= rows_re_s5[15:0] + rows_re_s5[31:16];
        element[31:16] <= rows_im_s5[15:0] + rows_im_s5[31:16];
    end

endmodule
