// Window of smoothed groups for one lane and the interpolation between two of its slots.
// Each of the 24 elements (3 slots, 4 columns, 2 halves) is an accumulator of two 18-bit parts
// that the filler builds up from one to three weighted group reads. A read at the slot, column
// and half inputs gives the interpolated element three cycles later.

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
    reg fill_valid_s1;
    reg [1:0] fill_slot_s1;
    reg fill_pair_s1;
    reg [1:0] fill_shift_s1;
    reg fill_first_s1;
    reg [127:0] fill_data_s1;

    always @(posedge clk) begin
        if (rst)
            fill_valid_s1 <= 1'b0;
        else
            fill_valid_s1 <= fill_valid;
    end

    always @(posedge clk) begin
        fill_slot_s1 <= fill_slot;
        fill_pair_s1 <= fill_pair;
        fill_shift_s1 <= fill_shift;
        fill_first_s1 <= fill_first;
        fill_data_s1 <= fill_data;
    end

    // Window storage
    // Element {slot, col, half} sits at index 8*slot + 2*col + half as {im[17:0], re[17:0]}, so
    // the four elements of one fill (one slot and column pair) are the group of four at
    // 4*(2*slot + pair).
    reg [863:0] window;

    wire [2:0] fill_group = {fill_slot_s1, fill_pair_s1};

    reg [143:0] fill_current;
    integer group;

    always @(*) begin
        fill_current = 144'd0;
        for (group = 0; group < 6; group = group + 1)
            fill_current = fill_current | (window[group*144 +: 144] & {144{fill_group == group[2:0]}});
    end

    // Accumulate one fill
    wire [143:0] fill_update;

    genvar part;
    generate
        for (part = 0; part < 8; part = part + 1) begin : accumulate
            wire [15:0] sample = fill_data_s1[part*16 +: 16];
            wire [17:0] weighted = {{2{sample[15]}}, sample} << fill_shift_s1;
            wire [17:0] previous = fill_first_s1 ? 18'd0 : fill_current[(part/2)*36 + (part%2)*18 +: 18];
            assign fill_update[(part/2)*36 + (part%2)*18 +: 18] = previous + weighted;
        end
    endgenerate

    integer target;

    always @(posedge clk) begin
        for (target = 0; target < 6; target = target + 1)
            if (fill_valid_s1 && fill_group == target[2:0])
                window[target*144 +: 144] <= fill_update;
    end

    // Read both slots
    // The column and half are common to both reads, so they select within each slot first.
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

    reg [35:0] window_lo;
    reg [35:0] window_hi;
    integer choice;

    always @(*) begin
        window_lo = 36'd0;
        window_hi = 36'd0;
        for (choice = 0; choice < 3; choice = choice + 1) begin
            window_lo = window_lo | (slot_element[choice*36 +: 36] & {36{read_slot_lo == choice[1:0]}});
            window_hi = window_hi | (slot_element[choice*36 +: 36] & {36{read_slot_hi == choice[1:0]}});
        end
    end

    // Window value, (acc + 2) >> 2
    // The accumulator never exceeds 4 * 32767, so the rounding add cannot wrap in 18 bits.
    wire [17:0] round_lo_re = window_lo[17:0] + 18'd2;
    wire [17:0] round_lo_im = window_lo[35:18] + 18'd2;
    wire [17:0] round_hi_re = window_hi[17:0] + 18'd2;
    wire [17:0] round_hi_im = window_hi[35:18] + 18'd2;

    reg [15:0] level_lo_re_s3;
    reg [15:0] level_lo_im_s3;
    reg [15:0] level_hi_re_s3;
    reg [15:0] level_hi_im_s3;
    reg [3:0] weight_s3;

    always @(posedge clk) begin
        level_lo_re_s3 <= round_lo_re[17:2];
        level_lo_im_s3 <= round_lo_im[17:2];
        level_hi_re_s3 <= round_hi_re[17:2];
        level_hi_im_s3 <= round_hi_im[17:2];
        weight_s3 <= read_weight;
    end

    // Difference
    wire signed [16:0] difference_re = {level_hi_re_s3[15], level_hi_re_s3} - {level_lo_re_s3[15], level_lo_re_s3};
    wire signed [16:0] difference_im = {level_hi_im_s3[15], level_hi_im_s3} - {level_lo_im_s3[15], level_lo_im_s3};

    reg signed [16:0] difference_re_s4;
    reg signed [16:0] difference_im_s4;
    reg [15:0] base_re_s4;
    reg [15:0] base_im_s4;
    reg [3:0] weight_s4;

    always @(posedge clk) begin
        difference_re_s4 <= difference_re;
        difference_im_s4 <= difference_im;
        base_re_s4 <= level_lo_re_s3;
        base_im_s4 <= level_lo_im_s3;
        weight_s4 <= weight_s3;
    end

    // Interpolate
    // With w at most 15 the result always lies between the two window values, so sat16 cannot
    // trigger and only the low 16 bits are formed. The rounding 8 rides below the base value.
    wire signed [4:0] weight_signed = {1'b0, weight_s4};
    wire signed [19:0] step_re = difference_re_s4 * weight_signed;
    wire signed [19:0] step_im = difference_im_s4 * weight_signed;
    wire [19:0] sum_re = {base_re_s4, 4'b1000} + step_re;
    wire [19:0] sum_im = {base_im_s4, 4'b1000} + step_im;

    always @(posedge clk) begin
        element[15:0] <= sum_re[19:4];
        element[31:16] <= sum_im[19:4];
    end

endmodule
