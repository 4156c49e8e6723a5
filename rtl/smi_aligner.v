// Phase aligner. Every group column is rotated so that its inner product with
// the same column of the previous aligned group is real and positive, written
// back to the grouped store and kept in flops as the next reference. Groups
// run in a fixed 22-cycle frame, with the columns entering at slots 0, 2, 4
// and 6, so the shared multipliers and the store port never see two users.
module smi_aligner (
    input          clk,
    input          rst,
    input          scan_en,
    input          stall,
    input          active,
    input  [2:0]   cfg_cols,
    input  [8:0]   cfg_groups,
    input          start,
    input  [8:0]   written_count,
    output [8:0]   aligned_count,
    output         aln_req,
    output         aln_we,
    output         aln_pair,
    output [7:0]   aln_addr,
    output [255:0] aln_wdata,
    input  [255:0] aln_rdata
);

    // Frame of one column, by the cycle t after its read request at whose
    // end each step is registered:
    //   t1        column captured
    //   t2, t3    multiplier operands and pre-adds, rows 0-3 then 4-7
    //   t3-t5     conj(ref) * v
    //   t5, t6    sum over the rows
    //   t7, t8    norm(p)
    //   t9, t10   |q|^2
    //   t11-t13   root, and q of the column picked
    //   t14, t15  unit phase u
    //   t16, t17  rotation operands, rows 0-3 then 4-7
    //   t17-t19   v * u with its rounding constant
    //   t19, t20  write-back register, write request
    //   t21       write performed, reference loaded
    // Multiplier operands (t2, t3, t16, t17), store accesses (t0, t21) and the
    // write-back register (t19, t20) never meet modulo 22.
    localparam [4:0]  FRAME_LAST = 5'd21;
    localparam [19:0] OFFSETS = {5'd6, 5'd4, 5'd2, 5'd0};

    // {hit, column} of the column that is at cycle t of its frame in this slot
    function [2:0] column_at;
        input [4:0] slot_now;
        input [4:0] t;
        integer column;
        integer target;
        begin
            column_at = 3'd0;
            for (column = 0; column < 4; column = column + 1) begin
                target = ({27'd0, OFFSETS[5*column +: 5]} + {27'd0, t}) % 22;
                if ({27'd0, slot_now} == target) begin
                    column_at = {1'b1, column[1:0]};
                end
            end
        end
    endfunction

    // one-hot {column, half} pick of a stage decode
    function [7:0] half_pick;
        input [2:0] at;
        input       half;
        begin
            half_pick = 8'd0;
            half_pick[{at[1:0], half}] = at[2];
        end
    endfunction

    // element of one lane from the four columns, by a one-hot pick
    function [31:0] pick_element;
        input [7:0]    pick;
        input [1023:0] source;
        input integer  lane;
        integer        index;
        begin
            pick_element = 32'd0;
            for (index = 0; index < 8; index = index + 1) begin
                pick_element = pick_element | ({32{pick[index]}} & source[128*index + 32*lane +: 32]);
            end
        end
    endfunction

    // sat16 of an 18-bit value
    function [15:0] saturate18;
        input [17:0] value;
        begin
            if (value[17] & ~(&value[16:15])) begin
                saturate18 = 16'h8000;
            end else if (~value[17] & (|value[16:15])) begin
                saturate18 = 16'h7FFF;
            end else begin
                saturate18 = value[15:0];
            end
        end
    endfunction

    // Start joins the enable so that a start taken during a stall is not lost.
    // The pipeline is empty then, so the extra edge moves nothing.
    wire gated_clk;
    wire clock_enable;

    assign clock_enable = (active & ~stall) | rst | start;

    clock_gate gate (
        .clk     (clk),
        .en      (clock_enable),
        .scan_en (scan_en),
        .gclk    (gated_clk)
    );

    // Frame slot and group launch
    reg  [4:0] slot;
    reg  [8:0] group;
    reg        frame_valid;
    reg  [8:0] frame_group;
    wire       launch;

    assign launch = (slot == FRAME_LAST) & (group < written_count) & (group < cfg_groups);

    always @(posedge gated_clk) begin
        if (rst | start) begin
            slot <= FRAME_LAST;
            group <= 9'd0;
            frame_valid <= 1'b0;
        end else begin
            if (slot == FRAME_LAST) begin
                slot <= 5'd0;
                frame_valid <= launch;
                frame_group <= group;
            end else begin
                slot <= slot + 5'd1;
            end
            if (launch) begin
                group <= group + 9'd1;
            end
        end
    end

    // Store requests, registered one cycle ahead
    wire [2:0] read_at;
    wire [2:0] write_at;
    wire [1:0] read_column;
    wire [1:0] write_column;
    wire [8:0] read_group;
    wire       read_enabled;
    wire       write_enabled;
    wire [7:0] read_addr;

    reg  [3:0] column_valid;
    reg  [3:0] column_bypass;
    reg  [31:0] column_addr;

    assign read_at = column_at(slot, 21);
    assign write_at = column_at(slot, 20);
    assign read_column = read_at[1:0];
    assign write_column = write_at[1:0];

    // Column 0 is requested in the last slot, before frame_valid is loaded
    assign read_group = (read_column == 2'd0) ? group : frame_group;
    assign read_enabled = read_at[2] & ((read_column == 2'd0) ? launch : frame_valid) & ({1'b0, read_column} < cfg_cols);
    assign write_enabled = write_at[2] & column_valid[write_column];
    assign read_addr = (cfg_cols > 3'd2) ? {read_group[6:0], read_column[1]} : read_group[7:0];

    reg        request;
    reg        request_write;
    reg  [1:0] request_column;
    reg  [7:0] request_addr;
    reg        request_last;

    always @(posedge gated_clk) begin
        if (rst | start) begin
            request <= 1'b0;
            request_write <= 1'b0;
            request_column <= 2'd0;
            request_addr <= 8'd0;
            request_last <= 1'b0;
        end else begin
            request <= read_enabled | write_enabled;
            request_write <= write_enabled;
            if (read_enabled | write_enabled) begin
                request_column <= write_enabled ? write_column : read_column;
                request_addr <= write_enabled ? column_addr[8*write_column +: 8] : read_addr;
                request_last <= ({1'b0, write_column} == cfg_cols - 3'd1);
            end
        end
    end

    assign aln_req = request;
    assign aln_we = request_write;
    assign aln_pair = request_column[0];
    assign aln_addr = request_addr;

    // Per-column state, loaded with the read request
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : state
            always @(posedge gated_clk) begin
                if (rst | start) begin
                    column_valid[c] <= 1'b0;
                end else if (read_at[2] & (read_at[1:0] == c)) begin
                    column_valid[c] <= read_enabled;
                end
            end

            always @(posedge gated_clk) begin
                if (read_at[2] & (read_at[1:0] == c)) begin
                    column_addr[8*c +: 8] <= read_addr;
                    column_bypass[c] <= (read_group == 9'd0);
                end
            end
        end
    endgenerate

    // Aligned groups
    reg [8:0] aligned;

    always @(posedge gated_clk) begin
        if (rst | start) begin
            aligned <= 9'd0;
        end else if (request & request_write & request_last) begin
            aligned <= aligned + 9'd1;
        end
    end

    assign aligned_count = aligned;

    // Stage decode
    wire [2:0] capture_at;
    wire [2:0] norm_at;
    wire [2:0] phase_at;
    wire [2:0] phase_hold_at;
    wire [2:0] result_low_at;
    wire [2:0] result_high_at;

    assign capture_at = column_at(slot, 1);
    assign norm_at = column_at(slot, 8);
    assign phase_at = column_at(slot, 13);
    assign phase_hold_at = column_at(slot, 15);
    assign result_low_at = column_at(slot, 19);
    assign result_high_at = column_at(slot, 20);

    // Column registers, and the reference loaded on the edge that performs
    // the write-back
    reg [1023:0] column_data;
    reg [1023:0] reference;
    reg [255:0]  write_back;

    generate
        for (c = 0; c < 4; c = c + 1) begin : columns
            always @(posedge gated_clk) begin
                if (capture_at[2] & (capture_at[1:0] == c) & column_valid[c]) begin
                    column_data[256*c +: 256] <= aln_rdata;
                end
                if (request & request_write & (request_column == c)) begin
                    reference[256*c +: 256] <= write_back;
                end
            end
        end
    endgenerate

    assign aln_wdata = write_back;

    // Operand picks, one-hot over {column, half} and registered a cycle ahead
    wire [2:0] inner_high_next;
    wire [2:0] rotate_low_next;
    wire [2:0] rotate_high_next;
    wire [7:0] column_pick_next;
    wire [7:0] reference_pick_next;
    wire       phase_pick_next;

    assign inner_high_next = column_at(slot, 2);
    assign rotate_low_next = column_at(slot, 15);
    assign rotate_high_next = column_at(slot, 16);
    assign reference_pick_next = half_pick(capture_at, 1'b0) | half_pick(inner_high_next, 1'b1);
    assign column_pick_next = reference_pick_next | half_pick(rotate_low_next, 1'b0) | half_pick(rotate_high_next, 1'b1);
    assign phase_pick_next = rotate_low_next[2] | rotate_high_next[2];

    reg [7:0] column_pick;
    reg [7:0] reference_pick;
    reg       phase_pick;
    reg       operand_round;

    always @(posedge gated_clk) begin
        column_pick <= column_pick_next;
        reference_pick <= reference_pick_next;
        phase_pick <= phase_pick_next;
        operand_round <= phase_pick;
    end

    // Unit phase, held from the cycle after it is formed through both
    // rotation operand loads
    reg signed [15:0] phase_re;
    reg signed [15:0] phase_im;

    // Multiplier operands with their pre-adds. Both steps form conj(a) * b
    // with b = v. The inner product uses a = ref. The rotation uses
    // a = swap(u), which gives conj(swap(u)) * v = Im(v u) - j Re(v u), so u
    // never needs a negated part (negating -32768 would overflow).
    reg [63:0]  operand_a_re;
    reg [63:0]  operand_a_im;
    reg [67:0]  operand_a_diff;
    reg [63:0]  operand_b_re;
    reg [67:0]  operand_b_diff;
    reg [67:0]  operand_b_sum;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : operands
            wire [31:0]        reference_element;
            wire [31:0]        column_element;
            wire signed [15:0] a_re;
            wire signed [15:0] a_im;
            wire signed [15:0] b_re;
            wire signed [15:0] b_im;

            assign reference_element = pick_element(reference_pick, reference, lane);
            assign column_element = pick_element(column_pick, column_data, lane);
            assign a_re = reference_element[15:0] | ({16{phase_pick}} & phase_im);
            assign a_im = reference_element[31:16] | ({16{phase_pick}} & phase_re);
            assign b_re = column_element[15:0];
            assign b_im = column_element[31:16];

            always @(posedge gated_clk) begin
                operand_a_re[16*lane +: 16] <= a_re;
                operand_a_im[16*lane +: 16] <= a_im;
                operand_a_diff[17*lane +: 17] <= a_re - a_im;
                operand_b_re[16*lane +: 16] <= b_re;
                operand_b_diff[17*lane +: 17] <= b_im - b_re;
                operand_b_sum[17*lane +: 17] <= b_re + b_im;
            end
        end
    endgenerate

    // Four shared multipliers
    wire [131:0] product_re;
    wire [131:0] product_im;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : multiplier
            smi_aligner_cmul cmul (
                .clk    (gated_clk),
                .a_re   (operand_a_re[16*lane +: 16]),
                .a_im   (operand_a_im[16*lane +: 16]),
                .a_diff (operand_a_diff[17*lane +: 17]),
                .b_re   (operand_b_re[16*lane +: 16]),
                .b_diff (operand_b_diff[17*lane +: 17]),
                .b_sum  (operand_b_sum[17*lane +: 17]),
                .round  (operand_round),
                .p_re   (product_re[33*lane +: 33]),
                .p_im   (product_im[33*lane +: 33])
            );
        end
    endgenerate

    wire signed [35:0] product_re0;
    wire signed [35:0] product_re1;
    wire signed [35:0] product_re2;
    wire signed [35:0] product_re3;
    wire signed [35:0] product_im0;
    wire signed [35:0] product_im1;
    wire signed [35:0] product_im2;
    wire signed [35:0] product_im3;

    assign product_re0 = {{3{product_re[32]}}, product_re[32:0]};
    assign product_re1 = {{3{product_re[65]}}, product_re[65:33]};
    assign product_re2 = {{3{product_re[98]}}, product_re[98:66]};
    assign product_re3 = {{3{product_re[131]}}, product_re[131:99]};
    assign product_im0 = {{3{product_im[32]}}, product_im[32:0]};
    assign product_im1 = {{3{product_im[65]}}, product_im[65:33]};
    assign product_im2 = {{3{product_im[98]}}, product_im[98:66]};
    assign product_im3 = {{3{product_im[131]}}, product_im[131:99]};

    // Inner product sum, rows 0-3 then rows 4-7
    reg signed [35:0] partial_re;
    reg signed [35:0] partial_im;
    reg signed [35:0] inner_re;
    reg signed [35:0] inner_im;

    always @(posedge gated_clk) begin
        partial_re <= product_re0 + product_re1 + product_re2 + product_re3;
        partial_im <= product_im0 + product_im1 + product_im2 + product_im3;
        inner_re <= partial_re + product_re0 + product_re1 + product_re2 + product_re3;
        inner_im <= partial_im + product_im0 + product_im1 + product_im2 + product_im3;
    end

    // Normalization over two cycles
    wire signed [15:0] norm_re;
    wire signed [15:0] norm_im;
    wire               norm_zero;

    smi_aligner_normalize normalize (
        .clk  (gated_clk),
        .v_re (inner_re),
        .v_im (inner_im),
        .q_re (norm_re),
        .q_im (norm_im),
        .zero (norm_zero)
    );

    reg signed [15:0] q_re;
    reg signed [15:0] q_im;
    reg [127:0]       q_hold;
    reg [3:0]         zero_hold;

    always @(posedge gated_clk) begin
        q_re <= norm_re;
        q_im <= norm_im;
    end

    generate
        for (c = 0; c < 4; c = c + 1) begin : hold
            always @(posedge gated_clk) begin
                if (norm_at[2] & (norm_at[1:0] == c)) begin
                    q_hold[32*c +: 32] <= {norm_im, norm_re};
                    zero_hold[c] <= norm_zero;
                end
            end
        end
    endgenerate

    // |q|^2 lies in [2^28, 2^31] because the larger part of q is at least
    // 2^14 in magnitude. Each square is split on its low byte.
    wire signed [8:0]  q_re_low;
    wire signed [7:0]  q_re_high;
    wire signed [8:0]  q_im_low;
    wire signed [7:0]  q_im_high;

    assign q_re_low = {1'b0, q_re[7:0]};
    assign q_re_high = q_re[15:8];
    assign q_im_low = {1'b0, q_im[7:0]};
    assign q_im_high = q_im[15:8];

    reg signed [24:0] square_re_low;
    reg signed [23:0] square_re_high;
    reg signed [24:0] square_im_low;
    reg signed [23:0] square_im_high;

    always @(posedge gated_clk) begin
        square_re_low <= q_re * q_re_low;
        square_re_high <= q_re * q_re_high;
        square_im_low <= q_im * q_im_low;
        square_im_high <= q_im * q_im_high;
    end

    wire signed [32:0] square_re_high_weighted;
    wire signed [32:0] square_im_high_weighted;
    wire signed [32:0] square_re_low_extended;
    wire signed [32:0] square_im_low_extended;
    wire signed [32:0] magnitude_sum;
    reg  [31:0]        magnitude;

    assign square_re_high_weighted = {square_re_high[23], square_re_high, 8'd0};
    assign square_im_high_weighted = {square_im_high[23], square_im_high, 8'd0};
    assign square_re_low_extended = {{8{square_re_low[24]}}, square_re_low};
    assign square_im_low_extended = {{8{square_im_low[24]}}, square_im_low};
    assign magnitude_sum = square_re_high_weighted + square_re_low_extended + square_im_high_weighted + square_im_low_extended;

    always @(posedge gated_clk) begin
        magnitude <= magnitude_sum[31:0];
    end

    // Reciprocal square root, R * 2^h
    wire [16:0] root;

    smi_aligner_rsqrt rsqrt (
        .clk  (gated_clk),
        .x    (magnitude),
        .root (root)
    );

    // Unit phase u = conj(q) * R * 2^h / 2^16, rounded. The column's q is
    // picked while the root is formed, to keep the mux off the multipliers.
    reg  [31:0]        phase_q;
    wire signed [15:0] phase_q_re;
    wire signed [15:0] phase_q_im;
    wire signed [8:0]  root_low;
    wire signed [9:0]  root_high;

    always @(posedge gated_clk) begin
        phase_q <= q_hold[32*phase_at[1:0] +: 32];
    end

    assign phase_q_re = phase_q[15:0];
    assign phase_q_im = phase_q[31:16];
    assign root_low = {1'b0, root[7:0]};
    assign root_high = {1'b0, root[16:8]};

    reg signed [24:0] phase_re_low;
    reg signed [25:0] phase_re_high;
    reg signed [24:0] phase_im_low;
    reg signed [25:0] phase_im_high;

    always @(posedge gated_clk) begin
        phase_re_low <= phase_q_re * root_low;
        phase_re_high <= phase_q_re * root_high;
        phase_im_low <= phase_q_im * root_low;
        phase_im_high <= phase_q_im * root_high;
    end

    // rnd(-P, 16) is taken as the inverse of (P - 2^15 - 1) >> 16, which
    // needs no negation after the sum.
    wire signed [33:0] phase_re_sum;
    wire signed [33:0] phase_im_sum;

    assign phase_re_sum = {phase_re_high, 8'd0} + {{9{phase_re_low[24]}}, phase_re_low} + 34'sd32768;
    assign phase_im_sum = {phase_im_high, 8'd0} + {{9{phase_im_low[24]}}, phase_im_low} - 34'sd32769;

    always @(posedge gated_clk) begin
        if (phase_hold_at[2]) begin
            phase_re <= saturate18(phase_re_sum[33:16]);
            phase_im <= saturate18(~phase_im_sum[33:16]);
        end
    end

    // Rotation result rnd(v * u, 15) with saturation. The multipliers have
    // added the rounding constants, so re is the inverse of the shifted im.
    wire [127:0] rotated;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : rounding
            wire [32:0] lane_re;
            wire [32:0] lane_im;

            assign lane_re = product_re[33*lane +: 33];
            assign lane_im = product_im[33*lane +: 33];
            assign rotated[32*lane +: 16] = saturate18(~lane_im[32:15]);
            assign rotated[32*lane+16 +: 16] = saturate18(lane_re[32:15]);
        end
    endgenerate

    // Write-back register, or the column unchanged on the bypass
    wire [1:0]   result_column;
    wire [255:0] result_source;
    wire [127:0] result_half;
    wire         bypass;

    assign result_column = result_low_at[2] ? result_low_at[1:0] : result_high_at[1:0];
    assign result_source = column_data[256*result_column +: 256];
    assign result_half = result_low_at[2] ? result_source[127:0] : result_source[255:128];
    assign bypass = column_bypass[result_column] | zero_hold[result_column];

    always @(posedge gated_clk) begin
        if (result_low_at[2] & column_valid[result_column]) begin
            write_back[127:0] <= bypass ? result_half : rotated;
        end
        if (result_high_at[2] & column_valid[result_column]) begin
            write_back[255:128] <= bypass ? result_half : rotated;
        end
    end

endmodule
