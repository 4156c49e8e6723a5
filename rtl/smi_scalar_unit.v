// Scalar unit of the tone engine. It adds the four lanes' sums for one tone and pass, runs the
// scalar step (reciprocal root of the energy, unit phase of the last row, scale and projection
// coefficients) and keeps the results in a 128-entry table that the lanes read in later passes.
// Every reduction follows one fixed schedule, counted in cycles after its red_valid cycle. A unit
// shared between two steps of a reduction serves them in adjacent cycles, which reductions at
// least two cycles apart never disturb.

module smi_scalar_unit (
    input clk,
    input rst,
    input scan_en,
    input [2:0] cfg_cols,

    input red_valid,
    input [2:0] red_pass,
    input [5:0] red_tone,
    input [32:0] red_e_l0,
    input [32:0] red_e_l1,
    input [32:0] red_e_l2,
    input [32:0] red_e_l3,
    input [67:0] red_p_l0_m0,
    input [67:0] red_p_l0_m1,
    input [67:0] red_p_l0_m2,
    input [67:0] red_p_l1_m0,
    input [67:0] red_p_l1_m1,
    input [67:0] red_p_l1_m2,
    input [67:0] red_p_l2_m0,
    input [67:0] red_p_l2_m1,
    input [67:0] red_p_l2_m2,
    input [67:0] red_p_l3_m0,
    input [67:0] red_p_l3_m1,
    input [67:0] red_p_l3_m2,
    input [31:0] red_l_l0,
    input [31:0] red_l_l1,
    input [31:0] red_l_l2,
    input [31:0] red_l_l3,
    input red_l_valid_l0,
    input red_l_valid_l1,
    input red_l_valid_l2,
    input red_l_valid_l3,

    input [127:0] rd_sel,
    output reg [35:0] rd_k,

    output reg sc_done,
    output sc_busy
);

    integer stage;

    // entry registers, cycle 1
    reg [15:0] valid_pipe;
    reg [7:0]  tag_pipe [1:16];
    reg [32:0] entry_energy [0:3];
    reg [31:0] entry_last [0:3];
    reg [3:0]  entry_last_valid;

    always @(posedge clk) begin
        if (rst) begin
            valid_pipe <= 16'd0;
        end else begin
            valid_pipe <= {valid_pipe[14:0], red_valid};
        end
    end

    always @(posedge clk) begin
        tag_pipe[1] <= {red_tone, red_pass[1:0]};
        for (stage = 2; stage < 17; stage = stage + 1) begin
            tag_pipe[stage] <= tag_pipe[stage - 1];
        end
    end

    always @(posedge clk) begin
        entry_energy[0] <= red_e_l0;
        entry_energy[1] <= red_e_l1;
        entry_energy[2] <= red_e_l2;
        entry_energy[3] <= red_e_l3;
        entry_last[0] <= red_l_l0;
        entry_last[1] <= red_l_l1;
        entry_last[2] <= red_l_l2;
        entry_last[3] <= red_l_l3;
        entry_last_valid <= {red_l_valid_l3, red_l_valid_l2, red_l_valid_l1, red_l_valid_l0};
    end

    // Projections stay in their entry registers until the next reduction, which comes no earlier
    // than cycle 2*Nc. P[m] is taken in cycle 4 + 2m, which is early enough for every m < Nc - 1.
    wire projection_clk;

    clock_gate projection_gate (
        .clk     (clk),
        .en      (red_valid),
        .scan_en (scan_en),
        .gclk    (projection_clk)
    );

    reg [67:0] entry_projection [0:11];

    always @(posedge projection_clk) begin
        entry_projection[0] <= red_p_l0_m0;
        entry_projection[1] <= red_p_l0_m1;
        entry_projection[2] <= red_p_l0_m2;
        entry_projection[3] <= red_p_l1_m0;
        entry_projection[4] <= red_p_l1_m1;
        entry_projection[5] <= red_p_l1_m2;
        entry_projection[6] <= red_p_l2_m0;
        entry_projection[7] <= red_p_l2_m1;
        entry_projection[8] <= red_p_l2_m2;
        entry_projection[9] <= red_p_l3_m0;
        entry_projection[10] <= red_p_l3_m1;
        entry_projection[11] <= red_p_l3_m2;
    end

    // energy sum, cycles 1 to 2
    wire [34:0] energy_total;

    smi_scalar_sum4 #(
        .W      (33),
        .SIGNED (0)
    ) energy_sum (
        .clk   (clk),
        .x0    (entry_energy[0]),
        .x1    (entry_energy[1]),
        .x2    (entry_energy[2]),
        .x3    (entry_energy[3]),
        .total (energy_total)
    );

    // cycle 3: root operand, which waits for its root slot in cycle 7
    // An energy below 2^32 goes to the root whole and its exponent gains 2. Larger ones are
    // shifted right by 4.
    reg [31:0] energy_delay [4:7];
    reg        energy_small [4:13];

    always @(posedge clk) begin
        if (energy_total[34:32] == 3'd0) begin
            energy_delay[4] <= energy_total[31:0];
            energy_small[4] <= 1'b1;
        end else begin
            energy_delay[4] <= {1'b0, energy_total[34:4]};
            energy_small[4] <= 1'b0;
        end
        for (stage = 5; stage < 8; stage = stage + 1) begin
            energy_delay[stage] <= energy_delay[stage - 1];
        end
        for (stage = 5; stage < 14; stage = stage + 1) begin
            energy_small[stage] <= energy_small[stage - 1];
        end
    end

    // last row, normalized in cycles 1 to 3
    wire [31:0]        last_selected;
    wire signed [15:0] last_q_re;
    wire signed [15:0] last_q_im;
    wire               last_zero;

    assign last_selected = ({32{entry_last_valid[0]}} & entry_last[0])
                         | ({32{entry_last_valid[1]}} & entry_last[1])
                         | ({32{entry_last_valid[2]}} & entry_last[2])
                         | ({32{entry_last_valid[3]}} & entry_last[3]);

    smi_scalar_normalize #(
        .W (16)
    ) last_normalize (
        .clk  (clk),
        .v_re (last_selected[15:0]),
        .v_im (last_selected[31:16]),
        .q_re (last_q_re),
        .q_im (last_q_im),
        .k    (),
        .zero (last_zero)
    );

    // q waits here for the root of |q|^2, q.re until cycle 13 and q.im until cycle 14
    reg signed [15:0] last_re_delay [4:13];
    reg signed [15:0] last_im_delay [4:14];
    reg               last_zero_delay [4:15];

    always @(posedge clk) begin
        last_re_delay[4] <= last_q_re;
        last_im_delay[4] <= last_q_im;
        last_zero_delay[4] <= last_zero;
        for (stage = 5; stage < 14; stage = stage + 1) begin
            last_re_delay[stage] <= last_re_delay[stage - 1];
        end
        for (stage = 5; stage < 15; stage = stage + 1) begin
            last_im_delay[stage] <= last_im_delay[stage - 1];
        end
        for (stage = 5; stage < 16; stage = stage + 1) begin
            last_zero_delay[stage] <= last_zero_delay[stage - 1];
        end
    end

    // |q|^2, q.re squared in cycle 4 and q.im in cycle 5
    // Operands are stored in 16 bits and sign-extended at the multiplier, here and at the
    // shared multiplier, because synthesis merges a flop that only copies the sign.
    reg signed [15:0] square_operand;
    wire [31:0]       square_sum;

    always @(posedge clk) begin
        if (valid_pipe[2]) begin
            square_operand <= last_q_re;
        end else begin
            square_operand <= last_im_delay[4];
        end
    end

    wire signed [33:0] square_pair;

    smi_scalar_mult #(
        .B_SIGNED (1),
        .PAIR_SUM (1)
    ) square_mult (
        .clk   (clk),
        .a     ({square_operand[15], square_operand}),
        .b     ({square_operand[15], square_operand}),
        .round (2'd0),
        .p     (square_pair)
    );

    // Each square is at most 2^30, so the sum fits in 32 bits.
    assign square_sum = square_pair[31:0];

    // reciprocal roots, the energy in cycle 7 and |q|^2 in cycle 8
    wire [31:0] root_operand;
    wire [15:0] root;
    wire [3:0]  root_half;

    assign root_operand = valid_pipe[6] ? energy_delay[7] : square_sum;

    smi_scalar_rsqrt shared_rsqrt (
        .clk (clk),
        .x   (root_operand),
        .r   (root),
        .h   (root_half)
    );

    // energy root, carried to the issue registers in cycle 16
    reg [20:0] energy_root_delay [14:16];

    always @(posedge clk) begin
        energy_root_delay[14] <= {({1'b0, root_half} + (energy_small[13] ? 5'd2 : 5'd0)), root};
        energy_root_delay[15] <= energy_root_delay[14];
        energy_root_delay[16] <= energy_root_delay[15];
    end

    // unit phase of conj(L): q.re * RL in cycle 14, q.im * -RL in cycle 15
    // q goes to the Booth side from a register, and the root to the other side, where the
    // choice between RL and -RL costs less. Bit 0 of -RL equals bit 0 of RL, and the root's
    // half bit is bit 16 of energy_root_delay[14], so both come from that register.
    wire [16:0]       negated_root;
    reg signed [15:0] phase_operand;
    reg        [16:1] phase_negated_root;

    assign negated_root = -{1'b0, root};

    always @(posedge clk) begin
        if (valid_pipe[12]) begin
            phase_operand <= last_re_delay[13];
        end else begin
            phase_operand <= last_im_delay[14];
        end
        phase_negated_root <= negated_root[16:1];
    end

    wire               phase_first;
    wire signed [16:0] phase_root;
    wire [16:0]        phase_extended;
    wire               phase_half;
    wire               phase_zero;
    wire signed [33:0] phase_product;

    assign phase_first = valid_pipe[13];
    assign phase_root = phase_first ? {1'b0, root} : {phase_negated_root, energy_root_delay[14][0]};
    assign phase_extended = {phase_operand[15], phase_operand};
    assign phase_half = phase_first ? root_half[0] : energy_root_delay[14][16];
    assign phase_zero = phase_first ? last_zero_delay[14] : last_zero_delay[15];

    smi_scalar_mult #(
        .B_SIGNED (1)
    ) phase_mult (
        .clk   (clk),
        .a     (phase_root),
        .b     (phase_extended),
        .round ({~phase_half, phase_half}),
        .p     (phase_product)
    );

    reg [2:0] phase_tag_1;
    reg [2:0] phase_tag_2;

    always @(posedge clk) begin
        phase_tag_1 <= {phase_first, phase_half, phase_zero};
        phase_tag_2 <= phase_tag_1;
    end

    // u.re in cycle 16 and u.im in cycle 17. A zero last row takes the phase (1, 0), written as 32767.
    wire signed [15:0] phase_rounded;
    wire signed [15:0] phase;

    smi_scalar_round phase_round (
        .value  (phase_product),
        .half   (phase_tag_2[1]),
        .result (phase_rounded)
    );

    assign phase = phase_tag_2[0] ? (phase_tag_2[2] ? 16'sd32767 : 16'sd0) : phase_rounded;

    // projection sums, P[m] taken in cycle 4 + 2m
    // A newer reduction's P[0] wins over an older one's P[2], which that one never uses. The other
    // overlaps, at two cycles apart, only meet values that neither reduction uses.
    wire        take_0;
    wire        take_1;
    wire        take_2;
    wire [67:0] lane_projection [0:3];
    wire [35:0] projection_re;
    wire [35:0] projection_im;
    genvar lane;

    assign take_0 = valid_pipe[3];
    assign take_1 = valid_pipe[5];
    assign take_2 = valid_pipe[7] & ~valid_pipe[3];

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : projection_select
            assign lane_projection[lane] = ({68{take_0}} & entry_projection[3*lane])
                                         | ({68{take_1}} & entry_projection[3*lane+1])
                                         | ({68{take_2}} & entry_projection[3*lane+2]);
        end
    endgenerate

    smi_scalar_sum4 #(
        .W      (34),
        .SIGNED (1)
    ) projection_re_sum (
        .clk   (clk),
        .x0    (lane_projection[0][33:0]),
        .x1    (lane_projection[1][33:0]),
        .x2    (lane_projection[2][33:0]),
        .x3    (lane_projection[3][33:0]),
        .total (projection_re)
    );

    smi_scalar_sum4 #(
        .W      (34),
        .SIGNED (1)
    ) projection_im_sum (
        .clk   (clk),
        .x0    (lane_projection[0][67:34]),
        .x1    (lane_projection[1][67:34]),
        .x2    (lane_projection[2][67:34]),
        .x3    (lane_projection[3][67:34]),
        .total (projection_im)
    );

    wire signed [15:0] projection_q_re;
    wire signed [15:0] projection_q_im;
    wire signed [7:0]  projection_k;
    wire               projection_zero;

    smi_scalar_normalize #(
        .W (36)
    ) projection_normalize (
        .clk  (clk),
        .v_re (projection_re),
        .v_im (projection_im),
        .q_re (projection_q_re),
        .q_im (projection_q_im),
        .k    (projection_k),
        .zero (projection_zero)
    );

    // Q[m] is ready in cycle 9 + 2m and waits for its multiplier slots in cycles 19 + 2m (re)
    // and 20 + 2m (im).
    reg [38:0] projection_delay [9:19];

    always @(posedge clk) begin
        projection_delay[9] <= {projection_zero, projection_k[5:0], projection_q_im, projection_q_re};
        for (stage = 10; stage < 20; stage = stage + 1) begin
            projection_delay[stage] <= projection_delay[stage - 1];
        end
    end

    // issue registers, loaded in cycle 16 and held for the 2*Nc multiplier slots that follow
    wire [1:0] pass_16;
    wire [2:0] coefficient_count;
    reg        issue_active;
    reg [2:0]  issue_slot;
    reg [2:1]  issue_end;
    reg        issue_root_zero;
    reg [4:0]  issue_half;
    reg [5:0]  issue_tone;
    reg [1:0]  issue_pass;

    assign pass_16 = tag_pipe[16][1:0];
    assign coefficient_count = cfg_cols - 3'd1 - {1'b0, pass_16};

    always @(posedge clk) begin
        if (rst) begin
            issue_active <= 1'b0;
        end else if (valid_pipe[15]) begin
            issue_active <= 1'b1;
        end else if (issue_slot == {issue_end, 1'b1}) begin
            issue_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (valid_pipe[15]) begin
            issue_slot <= 3'd0;
            issue_end <= coefficient_count[1:0];
            issue_root_zero <= (energy_root_delay[16][15:0] == 16'd0);
            issue_half <= energy_root_delay[16][20:16];
            issue_tone <= tag_pipe[16][7:2];
            issue_pass <= pass_16;
        end else begin
            issue_slot <= issue_slot + 3'd1;
        end
    end

    // R2 = (R^2 + 2^15) >> 16, ready in cycle 18
    wire signed [16:0] square_root_operand;
    wire signed [33:0] root_square;

    assign square_root_operand = {1'b0, energy_root_delay[16][15:0]};

    smi_scalar_mult #(
        .B_SIGNED (0)
    ) root_square_mult (
        .clk   (clk),
        .a     (square_root_operand),
        .b     (square_root_operand),
        .round (2'b10),
        .p     (root_square)
    );

    // shared multiplier: slots 0 and 1 give the scale, then each coefficient takes two slots
    // Both operands come straight from registers, loaded in the cycle before their slot.
    wire [2:0]         next_slot;
    reg signed [15:0]  shared_operand;
    reg [15:0]         shared_root;
    wire signed [33:0] shared_product;

    assign next_slot = valid_pipe[15] ? 3'd0 : issue_slot + 3'd1;

    always @(posedge clk) begin
        if (next_slot[2:1] == 2'd0) begin
            shared_operand <= phase;
        end else if (next_slot[0]) begin
            shared_operand <= projection_delay[19][31:16];
        end else begin
            shared_operand <= projection_delay[18][15:0];
        end
    end

    always @(posedge clk) begin
        if (valid_pipe[15]) begin
            shared_root <= energy_root_delay[16][15:0];
        end else if (issue_slot == 3'd1) begin
            shared_root <= root_square[31:16];
        end
    end

    smi_scalar_mult #(
        .B_SIGNED (0)
    ) shared_mult (
        .clk   (clk),
        .a     ({shared_operand[15], shared_operand}),
        .b     ({1'b0, shared_root}),
        .round (2'b10),
        .p     (shared_product)
    );

    // exponent and zero of each entry, taken in its real slot
    wire               slot_scale;
    wire               slot_im;
    wire [2:0]         slot_table;
    wire signed [5:0]  slot_k;
    wire signed [7:0]  slot_exponent;
    wire               slot_zero;

    assign slot_scale = (issue_slot[2:1] == 2'd0);
    assign slot_im = issue_slot[0];
    assign slot_table = {1'b0, issue_pass} + {1'b0, issue_slot[2:1]};
    assign slot_k = projection_delay[19][37:32];
    assign slot_exponent = slot_scale ? {3'd0, issue_half} - 8'sd2
                                      : {{2{slot_k[5]}}, slot_k} + {2'd0, issue_half, 1'b0} - 8'sd19;
    assign slot_zero = issue_root_zero | (~slot_scale & projection_delay[19][38]);

    // slot tags, alongside the two multiplier stages
    reg [1:0]        write_pipe;
    reg [1:0]        last_pipe;
    reg [6:0]        index_pipe [1:2];
    reg [1:0]        zero_pipe;
    reg signed [7:0] exponent_1;
    wire [6:0]       slot_index;

    assign slot_index = {issue_tone[5] | slot_table[1], issue_tone[4:0], slot_table[0]};

    always @(posedge clk) begin
        if (rst) begin
            write_pipe <= 2'd0;
            last_pipe <= 2'd0;
        end else begin
            write_pipe <= {write_pipe[0], issue_active & slot_im};
            last_pipe <= {last_pipe[0], issue_active & (issue_slot == {issue_end, 1'b1})};
        end
    end

    always @(posedge clk) begin
        index_pipe[1] <= slot_index;
        index_pipe[2] <= index_pipe[1];
        zero_pipe[1] <= zero_pipe[0];
        if (~slot_im) begin
            zero_pipe[0] <= slot_zero;
            exponent_1 <= slot_exponent;
        end
    end

    // coefficient shape, real part held for the imaginary part of the next cycle
    wire signed [15:0] shaped;
    wire [3:0]         shaped_field;
    reg signed [15:0]  shaped_re;

    smi_scalar_shape shape (
        .clk      (clk),
        .exponent (exponent_1),
        .mantissa (shared_product[31:16]),
        .result   (shaped),
        .field    (shaped_field)
    );

    always @(posedge clk) begin
        shaped_re <= shaped;
    end

    // table write register
    reg        table_write;
    reg        table_last;
    reg [6:0]  table_index;
    reg [35:0] table_data;

    always @(posedge clk) begin
        if (rst) begin
            table_write <= 1'b0;
            table_last <= 1'b0;
        end else begin
            table_write <= write_pipe[1];
            table_last <= write_pipe[1] & last_pipe[1];
        end
    end

    always @(posedge clk) begin
        table_index <= index_pipe[2];
        table_data <= zero_pipe[1] ? 36'd0 : {shaped_field, shaped, shaped_re};
    end

    // scalar table, one clock gate per entry
    // Entry {tone[5] | slot[1], tone[4:0], slot[0]} is unique for every tone and slot in use,
    // because slot[1] is zero for Nc <= 2 and tone[5] is zero for Nc > 2.
    wire [36*128-1:0] table_flat;
    genvar entry;

    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : table_entry
            wire       entry_clk;
            reg [35:0] value;

            clock_gate entry_gate (
                .clk     (clk),
                .en      (table_write & (table_index == entry)),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= table_data;
            end

            assign table_flat[36*entry +: 36] = value;
        end
    endgenerate

    // read port, one-hot entry select
    reg [35:0] read_value;
    integer read_entry;

    always @* begin
        read_value = 36'd0;
        for (read_entry = 0; read_entry < 128; read_entry = read_entry + 1)
            read_value = read_value | (table_flat[36*read_entry +: 36] & {36{rd_sel[read_entry]}});
    end

    always @(posedge clk) begin
        rd_k <= read_value;
    end

    // done and busy
    reg [4:0] in_flight;

    always @(posedge clk) begin
        if (rst) begin
            sc_done <= 1'b0;
            in_flight <= 5'd0;
        end else begin
            sc_done <= table_write & table_last;
            in_flight <= in_flight + {4'd0, red_valid} - {4'd0, table_write & table_last};
        end
    end

    assign sc_busy = (in_flight != 5'd0);

endmodule
