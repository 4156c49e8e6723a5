// Phase aligner. Every group column is rotated so that its inner product with
// the same column of the previous aligned group is real and positive, written
// back to the grouped store and kept in flops as the next reference. Groups
// run in a fixed 22-cycle frame, with the columns entering at slots 0, 2, 11
// and 13, so the shared multipliers and the store port never see two users.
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

    // Frame of one column, in cycles t after its read request:
    //   t0       read request
    //   t1       column captured, operands rows 0-3
    //   t2       operands rows 4-7
    //   t2-t5    conj(ref) * v in the four shared multipliers
    //   t4-t5    sum over the rows
    //   t6       norm(p)
    //   t7-t8    |q|^2
    //   t9-t14   rsqrt
    //   t14      q of the column picked for u
    //   t15-t16  unit phase u, rotation operands rows 0-3
    //   t17      rotation operands rows 4-7
    //   t17-t20  v * u, rounding and saturation
    //   t21      write-back issued, reference loaded
    // Multiplier inputs (t2, t3, t17, t18), store accesses (t0, t21) and the
    // column read muxes (t2, t16, t17 and t19, t20) never meet modulo 22.
    localparam [4:0]  FRAME_LAST = 5'd21;
    localparam [19:0] OFFSETS = {5'd13, 5'd11, 5'd2, 5'd0};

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
    wire [2:0] second_at;
    wire [2:0] norm_at;
    wire [2:0] phase_at;
    wire [2:0] rotate_low_at;
    wire [2:0] rotate_high_at;
    wire [2:0] result_low_at;
    wire [2:0] result_high_at;

    assign capture_at = column_at(slot, 1);
    assign second_at = column_at(slot, 2);
    assign norm_at = column_at(slot, 6);
    assign phase_at = column_at(slot, 14);
    assign rotate_low_at = column_at(slot, 16);
    assign rotate_high_at = column_at(slot, 17);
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

    // Multiplier operands
    wire [1:0]   operand_column;
    wire         operand_half;
    wire [255:0] operand_source;
    wire [1:0]   reference_column;
    wire [255:0] reference_source;
    wire [127:0] column_half;
    wire [127:0] reference_half;
    wire [31:0]  phase_swapped;

    assign operand_column = second_at[2] ? second_at[1:0] : (rotate_low_at[2] ? rotate_low_at[1:0] : rotate_high_at[1:0]);
    assign operand_half = ~rotate_low_at[2];
    assign operand_source = column_data[256*operand_column +: 256];
    assign column_half = operand_half ? operand_source[255:128] : operand_source[127:0];
    assign reference_column = capture_at[2] ? capture_at[1:0] : second_at[1:0];
    assign reference_source = reference[256*reference_column +: 256];
    assign reference_half = capture_at[2] ? reference_source[127:0] : reference_source[255:128];

    reg [127:0] operand_a;
    reg [127:0] operand_b;

    always @(posedge gated_clk) begin
        if (capture_at[2] | second_at[2]) begin
            operand_a <= reference_half;
        end else if (rotate_low_at[2]) begin
            operand_a <= {4{phase_swapped}};
        end
        if (capture_at[2]) begin
            operand_b <= aln_rdata[127:0];
        end else if (second_at[2] | rotate_low_at[2] | rotate_high_at[2]) begin
            operand_b <= column_half;
        end
    end

    // Four shared multipliers, conj(a) * b. The inner product uses a = ref.
    // The rotation uses a = swap(u), which gives conj(swap(u)) * v =
    // Im(u v) + j (-Re(u v)), so u never needs a negated part.
    wire [131:0] product_re;
    wire [131:0] product_im;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : multiplier
            smi_cmul #(.CONJ_A(1)) cmul (
                .clk  (gated_clk),
                .a_re (operand_a[32*lane +: 16]),
                .a_im (operand_a[32*lane+16 +: 16]),
                .b_re (operand_b[32*lane +: 16]),
                .b_im (operand_b[32*lane+16 +: 16]),
                .p_re (product_re[33*lane +: 33]),
                .p_im (product_im[33*lane +: 33])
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

    // Normalization
    wire signed [15:0] norm_re;
    wire signed [15:0] norm_im;
    wire signed [7:0]  norm_shift;
    wire               norm_zero;

    smi_normalize #(.W(36)) normalize (
        .v_re (inner_re),
        .v_im (inner_im),
        .q_re (norm_re),
        .q_im (norm_im),
        .k    (norm_shift),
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

    // |q|^2, at most 2^31 since both parts lie in [-2^15, 2^15). Each square
    // is split on its low byte like the multipliers.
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

    // Reciprocal square root
    wire [15:0] root;
    wire [3:0]  root_half;

    smi_rsqrt rsqrt (
        .clk (gated_clk),
        .x   (magnitude),
        .r   (root),
        .h   (root_half)
    );

    // Unit phase. |q|^2 lies in [2^28, 2^31], so h is 0 or 1, and R * 2^h
    // turns the rounding shift 16 - h into a fixed shift by 16.
    reg  [31:0]        phase_q;
    wire signed [15:0] phase_q_re;
    wire signed [15:0] phase_q_im;
    wire [16:0]        root_scaled;
    wire signed [8:0]  root_low;
    wire signed [9:0]  root_high;

    // q is picked a cycle early to keep the column mux off the multiplier path
    always @(posedge gated_clk) begin
        phase_q <= q_hold[32*phase_at[1:0] +: 32];
    end

    assign phase_q_re = phase_q[15:0];
    assign phase_q_im = phase_q[31:16];
    assign root_scaled = root_half[0] ? {root, 1'b0} : {1'b0, root};
    assign root_low = {1'b0, root_scaled[7:0]};
    assign root_high = {1'b0, root_scaled[16:8]};

    reg signed [25:0] phase_re_low;
    reg signed [25:0] phase_re_high;
    reg signed [25:0] phase_im_low;
    reg signed [25:0] phase_im_high;

    always @(posedge gated_clk) begin
        phase_re_low <= phase_q_re * root_low + 26'sd32768;
        phase_re_high <= phase_q_re * root_high;
        phase_im_low <= 26'sd32768 - phase_q_im * root_low;
        phase_im_high <= phase_q_im * root_high;
    end

    wire signed [33:0] phase_re_high_weighted;
    wire signed [33:0] phase_im_high_weighted;
    wire signed [33:0] phase_re_low_extended;
    wire signed [33:0] phase_im_low_extended;
    wire signed [33:0] phase_re_sum;
    wire signed [33:0] phase_im_sum;
    wire signed [15:0] phase_re;
    wire signed [15:0] phase_im;

    assign phase_re_high_weighted = {phase_re_high, 8'd0};
    assign phase_im_high_weighted = {phase_im_high, 8'd0};
    assign phase_re_low_extended = {{8{phase_re_low[25]}}, phase_re_low};
    assign phase_im_low_extended = {{8{phase_im_low[25]}}, phase_im_low};
    assign phase_re_sum = phase_re_high_weighted + phase_re_low_extended;
    assign phase_im_sum = phase_im_low_extended - phase_im_high_weighted;
    assign phase_re = saturate18(phase_re_sum[33:16]);
    assign phase_im = saturate18(phase_im_sum[33:16]);
    assign phase_swapped = {phase_re, phase_im};

    // Rotation result: rnd(v * u, 15) with saturation
    wire [127:0] rotated;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : rounding
            wire signed [32:0] lane_re;
            wire signed [32:0] lane_im;
            wire signed [33:0] real_sum;
            wire signed [33:0] imag_sum;

            assign lane_re = product_re[33*lane +: 33];
            assign lane_im = product_im[33*lane +: 33];
            assign real_sum = 34'sd16384 - lane_im;
            assign imag_sum = lane_re + 34'sd16384;
            assign rotated[32*lane +: 16] = saturate18(real_sum[32:15]);
            assign rotated[32*lane+16 +: 16] = saturate18(imag_sum[32:15]);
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
