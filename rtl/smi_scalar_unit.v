// Scalar unit of the tone engine. It adds the four lanes' sums for one tone and pass, runs the
// scalar step (reciprocal root of the energy, unit phase of the last row, scale and projection
// coefficients) and keeps the results in a 128-entry table that the lanes read in later passes.
// Every reduction follows one fixed schedule, counted below in cycles from the entry registers,
// and shares one reciprocal root and one complex-by-real multiplier with its neighbours.

module smi_scalar_unit (
    input clk,
    input rst,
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

    input [5:0] rd_tone,
    input [1:0] rd_slot,
    output reg [35:0] rd_k,

    output reg sc_done,
    output sc_busy
);

    // cycle 0: entry registers
    reg [14:0] valid_pipe;
    reg [10:0] tag_pipe [0:14];
    reg [32:0] entry_energy [0:3];
    reg [31:0] entry_last [0:3];
    reg [3:0]  entry_last_valid;
    reg [67:0] entry_projection [0:11];
    wire [2:0] coefficient_count;
    integer stage;

    assign coefficient_count = cfg_cols - 3'd1 - red_pass;

    always @(posedge clk) begin
        if (rst) begin
            valid_pipe <= 15'd0;
        end else begin
            valid_pipe <= {valid_pipe[13:0], red_valid};
        end
    end

    always @(posedge clk) begin
        tag_pipe[0] <= {coefficient_count[1:0], red_tone, red_pass};
        for (stage = 1; stage < 15; stage = stage + 1) begin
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

    // Projections shift down one entry a cycle, so the adders below always take entry 0
    // and see P[m] in cycle m.
    always @(posedge clk) begin
        if (red_valid) begin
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
        end else begin
            entry_projection[0] <= entry_projection[1];
            entry_projection[1] <= entry_projection[2];
            entry_projection[3] <= entry_projection[4];
            entry_projection[4] <= entry_projection[5];
            entry_projection[6] <= entry_projection[7];
            entry_projection[7] <= entry_projection[8];
            entry_projection[9] <= entry_projection[10];
            entry_projection[10] <= entry_projection[11];
        end
    end

    // cycle 1: lane sums
    wire [34:0] energy_total;
    wire [31:0] last_selected;
    wire signed [35:0] projection_total_re;
    wire signed [35:0] projection_total_im;

    assign energy_total = {2'd0, entry_energy[0]}
                        + {2'd0, entry_energy[1]}
                        + {2'd0, entry_energy[2]}
                        + {2'd0, entry_energy[3]};

    assign last_selected = ({32{entry_last_valid[0]}} & entry_last[0])
                         | ({32{entry_last_valid[1]}} & entry_last[1])
                         | ({32{entry_last_valid[2]}} & entry_last[2])
                         | ({32{entry_last_valid[3]}} & entry_last[3]);

    assign projection_total_re = {{2{entry_projection[0][33]}}, entry_projection[0][33:0]}
                               + {{2{entry_projection[3][33]}}, entry_projection[3][33:0]}
                               + {{2{entry_projection[6][33]}}, entry_projection[6][33:0]}
                               + {{2{entry_projection[9][33]}}, entry_projection[9][33:0]};

    assign projection_total_im = {{2{entry_projection[0][67]}}, entry_projection[0][67:34]}
                               + {{2{entry_projection[3][67]}}, entry_projection[3][67:34]}
                               + {{2{entry_projection[6][67]}}, entry_projection[6][67:34]}
                               + {{2{entry_projection[9][67]}}, entry_projection[9][67:34]};

    reg [34:0] energy_1;
    reg [31:0] last_1;
    reg signed [35:0] projection_re_1;
    reg signed [35:0] projection_im_1;

    always @(posedge clk) begin
        energy_1 <= energy_total;
        last_1 <= last_selected;
        projection_re_1 <= projection_total_re;
        projection_im_1 <= projection_total_im;
    end

    // cycle 2: root operand, normalization
    // An energy below 2^32 goes to the root whole and its exponent gains 2 in cycle 11.
    // Larger ones are shifted right by 4.
    reg [31:0] energy_delay [2:4];
    reg        energy_small [2:10];

    always @(posedge clk) begin
        if (energy_1[34:32] == 3'd0) begin
            energy_delay[2] <= energy_1[31:0];
            energy_small[2] <= 1'b1;
        end else begin
            energy_delay[2] <= {1'b0, energy_1[34:4]};
            energy_small[2] <= 1'b0;
        end
        for (stage = 3; stage < 5; stage = stage + 1) begin
            energy_delay[stage] <= energy_delay[stage - 1];
        end
        for (stage = 3; stage < 11; stage = stage + 1) begin
            energy_small[stage] <= energy_small[stage - 1];
        end
    end

    wire signed [15:0] last_q_re;
    wire signed [15:0] last_q_im;
    wire               last_zero;
    wire signed [15:0] projection_q_re;
    wire signed [15:0] projection_q_im;
    wire signed [7:0]  projection_k;
    wire               projection_zero;

    smi_normalize #(.W(16)) last_normalize (
        .v_re (last_1[15:0]),
        .v_im (last_1[31:16]),
        .q_re (last_q_re),
        .q_im (last_q_im),
        .k    (),
        .zero (last_zero)
    );

    // The projection takes two cycles, so its result is registered in cycle 3.
    smi_scalar_normalize #(.W(36)) projection_normalize (
        .clk  (clk),
        .v_re (projection_re_1),
        .v_im (projection_im_1),
        .q_re (projection_q_re),
        .q_im (projection_q_im),
        .k    (projection_k),
        .zero (projection_zero)
    );

    // Normalized last rows wait here for their root until cycle 11, and projections for
    // the shared multiplier until cycle 15 + m.
    reg [32:0] last_delay [2:11];
    reg        last_zero_12;
    reg        last_zero_13;
    reg [38:0] projection_delay [3:15];

    always @(posedge clk) begin
        last_delay[2] <= {last_zero, last_q_im, last_q_re};
        for (stage = 3; stage < 12; stage = stage + 1) begin
            last_delay[stage] <= last_delay[stage - 1];
        end
        last_zero_12 <= last_delay[11][32];
        last_zero_13 <= last_zero_12;
        projection_delay[3] <= {projection_zero, projection_k[5:0], projection_q_im, projection_q_re};
        for (stage = 4; stage < 16; stage = stage + 1) begin
            projection_delay[stage] <= projection_delay[stage - 1];
        end
    end

    // cycles 2 to 4: squared magnitude of the last row
    wire signed [16:0] square_re_operand;
    wire signed [16:0] square_im_operand;
    wire signed [33:0] square_re;
    wire signed [33:0] square_im;

    assign square_re_operand = {last_delay[2][15], last_delay[2][15:0]};
    assign square_im_operand = {last_delay[2][31], last_delay[2][31:16]};

    smi_scalar_mult square_re_mult (
        .clk    (clk),
        .a      (square_re_operand),
        .b      (square_re_operand),
        .addend (34'sd0),
        .p      (square_re)
    );

    smi_scalar_mult square_im_mult (
        .clk    (clk),
        .a      (square_im_operand),
        .b      (square_im_operand),
        .addend (34'sd0),
        .p      (square_im)
    );

    reg [31:0] square_sum_5;

    always @(posedge clk) begin
        square_sum_5 <= square_re[31:0] + square_im[31:0];
    end

    // cycles 4 to 11: reciprocal roots, the energy in cycle 4 and the last row in cycle 5
    wire [31:0] root_operand;
    wire [15:0] root;
    wire [3:0]  root_half;

    assign root_operand = valid_pipe[4] ? energy_delay[4] : square_sum_5;

    smi_rsqrt shared_rsqrt (
        .clk (clk),
        .x   (root_operand),
        .r   (root),
        .h   (root_half)
    );

    reg [20:0] root_delay [11:14];
    reg [3:0]  last_half_12;
    reg [3:0]  last_half_13;
    wire [4:0] energy_half;

    assign energy_half = energy_small[10] ? {1'b0, root_half} + 5'd2 : {1'b0, root_half};

    always @(posedge clk) begin
        root_delay[11] <= {energy_half, root};
        for (stage = 12; stage < 15; stage = stage + 1) begin
            root_delay[stage] <= root_delay[stage - 1];
        end
        last_half_12 <= root_half;
        last_half_13 <= last_half_12;
    end

    // cycles 11 to 13: unit phase of conj(L)
    // The imaginary part is formed as ~q.im * RL + RL, which equals -q.im * RL without a negator.
    wire signed [16:0] phase_re_operand;
    wire signed [16:0] phase_im_operand;
    wire signed [16:0] phase_root;
    wire signed [33:0] phase_im_addend;
    wire signed [33:0] phase_re_product;
    wire signed [33:0] phase_im_product;

    assign phase_re_operand = {last_delay[11][15], last_delay[11][15:0]};
    assign phase_im_operand = ~{last_delay[11][31], last_delay[11][31:16]};
    assign phase_root = {1'b0, root};
    assign phase_im_addend = {18'd0, root};

    smi_scalar_mult phase_re_mult (
        .clk    (clk),
        .a      (phase_re_operand),
        .b      (phase_root),
        .addend (34'sd0),
        .p      (phase_re_product)
    );

    smi_scalar_mult phase_im_mult (
        .clk    (clk),
        .a      (phase_im_operand),
        .b      (phase_root),
        .addend (phase_im_addend),
        .p      (phase_im_product)
    );

    wire [3:0] phase_shift;
    wire signed [15:0] phase_re;
    wire signed [15:0] phase_im;

    assign phase_shift = 4'd15 - last_half_13;

    smi_scalar_round phase_re_round (
        .value  (phase_re_product),
        .shift  (phase_shift),
        .result (phase_re)
    );

    smi_scalar_round phase_im_round (
        .value  (phase_im_product),
        .shift  (phase_shift),
        .result (phase_im)
    );

    // A zero last row takes the phase (1, 0), written as 32767.
    reg signed [15:0] phase_re_14;
    reg signed [15:0] phase_im_14;

    always @(posedge clk) begin
        phase_re_14 <= last_zero_13 ? 16'sd32767 : phase_re;
        phase_im_14 <= last_zero_13 ? 16'sd0 : phase_im;
    end

    // cycles 12 to 14: R2 from the energy root
    wire signed [16:0] energy_root_operand;
    wire signed [33:0] root_square;

    assign energy_root_operand = {1'b0, root_delay[12][15:0]};

    smi_scalar_mult root_square_mult (
        .clk    (clk),
        .a      (energy_root_operand),
        .b      (energy_root_operand),
        .addend (34'sd32768),
        .p      (root_square)
    );

    // cycle 14: scale issue, then one coefficient a cycle
    // The coefficient registers are loaded at the scale issue and hold for the coefficients
    // that follow. They are free again in time, because the next scale issue comes at least
    // 2*Nc cycles later and a reduction has at most Nc - 1 coefficients.
    wire [2:0]  pass_14;
    wire [5:0]  tone_14;
    wire [1:0]  count_14;
    wire [15:0] root_14;
    wire [4:0]  half_14;
    wire        issue_scale;

    assign pass_14 = tag_pipe[14][2:0];
    assign tone_14 = tag_pipe[14][8:3];
    assign count_14 = tag_pipe[14][10:9];
    assign root_14 = root_delay[14][15:0];
    assign half_14 = root_delay[14][20:16];
    assign issue_scale = valid_pipe[14];

    reg [1:0]  coefficient_left;
    reg [1:0]  coefficient_slot;
    reg [5:0]  coefficient_tone;
    reg [15:0] coefficient_root_square;
    reg [4:0]  coefficient_half;
    reg        coefficient_root_zero;

    always @(posedge clk) begin
        if (rst) begin
            coefficient_left <= 2'd0;
        end else if (issue_scale) begin
            coefficient_left <= count_14;
        end else if (coefficient_left != 2'd0) begin
            coefficient_left <= coefficient_left - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (issue_scale) begin
            coefficient_slot <= pass_14[1:0] + 2'd1;
            coefficient_tone <= tone_14;
            coefficient_root_square <= root_square[31:16];
            coefficient_half <= half_14;
            coefficient_root_zero <= (root_14 == 16'd0);
        end else begin
            coefficient_slot <= coefficient_slot + 2'd1;
        end
    end

    // shared multiplier operands, registered after the choice to keep the select
    // fanout out of the first multiplier stage
    wire        issue_coefficient;
    wire        projection_zero_15;
    wire signed [5:0] projection_k_15;
    wire signed [7:0] scale_exponent;
    wire signed [7:0] coefficient_exponent;

    assign issue_coefficient = (coefficient_left != 2'd0);
    assign projection_zero_15 = projection_delay[15][38];
    assign projection_k_15 = projection_delay[15][37:32];
    assign scale_exponent = {3'd0, half_14} - 8'd2;
    assign coefficient_exponent = {{2{projection_k_15[5]}}, projection_k_15}
                                + {2'd0, coefficient_half, 1'b0}
                                - 8'd19;

    reg signed [16:0] shared_re_operand;
    reg signed [16:0] shared_im_operand;
    reg signed [16:0] shared_root;

    always @(posedge clk) begin
        if (issue_scale) begin
            shared_re_operand <= {phase_re_14[15], phase_re_14};
            shared_im_operand <= {phase_im_14[15], phase_im_14};
            shared_root <= {1'b0, root_14};
        end else begin
            shared_re_operand <= {projection_delay[15][15], projection_delay[15][15:0]};
            shared_im_operand <= {projection_delay[15][31], projection_delay[15][31:16]};
            shared_root <= {1'b0, coefficient_root_square};
        end
    end

    wire signed [33:0] shared_re_product;
    wire signed [33:0] shared_im_product;

    smi_scalar_mult shared_re_mult (
        .clk    (clk),
        .a      (shared_re_operand),
        .b      (shared_root),
        .addend (34'sd32768),
        .p      (shared_re_product)
    );

    smi_scalar_mult shared_im_mult (
        .clk    (clk),
        .a      (shared_im_operand),
        .b      (shared_root),
        .addend (34'sd32768),
        .p      (shared_im_product)
    );

    // issue tags, alongside the operands and the two multiplier stages
    reg [2:0]  write_pipe;
    reg [2:0]  last_pipe;
    reg [1:0]  slot_pipe [0:2];
    reg [5:0]  tone_pipe [0:2];
    reg signed [7:0] exponent_pipe [0:2];
    reg [2:0]  zero_pipe;

    always @(posedge clk) begin
        if (rst) begin
            write_pipe <= 3'd0;
            last_pipe <= 3'd0;
        end else begin
            write_pipe <= {write_pipe[1:0], issue_scale | issue_coefficient};
            last_pipe <= {last_pipe[1:0], issue_scale ? (count_14 == 2'd0) : (coefficient_left == 2'd1)};
        end
    end

    always @(posedge clk) begin
        slot_pipe[0] <= issue_scale ? pass_14[1:0] : coefficient_slot;
        tone_pipe[0] <= issue_scale ? tone_14 : coefficient_tone;
        exponent_pipe[0] <= issue_scale ? scale_exponent : coefficient_exponent;
        zero_pipe[0] <= issue_scale ? (root_14 == 16'd0) : (coefficient_root_zero | projection_zero_15);
        for (stage = 1; stage < 3; stage = stage + 1) begin
            slot_pipe[stage] <= slot_pipe[stage - 1];
            tone_pipe[stage] <= tone_pipe[stage - 1];
            exponent_pipe[stage] <= exponent_pipe[stage - 1];
            zero_pipe[stage] <= zero_pipe[stage - 1];
        end
    end

    // issue + 3: exponent range 0 to 15
    wire signed [15:0] shaped_re;
    wire signed [15:0] shaped_im;
    wire [3:0]         shaped_exponent;

    smi_scalar_shape shape_re (
        .mantissa (shared_re_product[31:16]),
        .exponent (exponent_pipe[2]),
        .result   (shaped_re)
    );

    smi_scalar_shape shape_im (
        .mantissa (shared_im_product[31:16]),
        .exponent (exponent_pipe[2]),
        .result   (shaped_im)
    );

    assign shaped_exponent = exponent_pipe[2][7] ? 4'd0
                           : (exponent_pipe[2] > 8'sd15) ? 4'd15
                           : exponent_pipe[2][3:0];

    // table write register
    wire       wide_table;
    wire [6:0] write_index;

    assign wide_table = (cfg_cols > 3'd2);
    assign write_index = wide_table ? {tone_pipe[2][4:0], slot_pipe[2]} : {tone_pipe[2], slot_pipe[2][0]};

    reg        table_write;
    reg        table_last;
    reg [6:0]  table_index;
    reg [35:0] table_data;

    always @(posedge clk) begin
        if (rst) begin
            table_write <= 1'b0;
            table_last <= 1'b0;
        end else begin
            table_write <= write_pipe[2];
            table_last <= write_pipe[2] & last_pipe[2];
        end
    end

    always @(posedge clk) begin
        table_index <= write_index;
        table_data <= zero_pipe[2] ? 36'd0 : {shaped_exponent, shaped_im, shaped_re};
    end

    // scalar table and read port
    reg [35:0] scalar_table [0:127];
    wire [6:0] read_index;

    assign read_index = wide_table ? {rd_tone[4:0], rd_slot} : {rd_tone, rd_slot[0]};

    always @(posedge clk) begin
        if (table_write) begin
            scalar_table[table_index] <= table_data;
        end
        rd_k <= scalar_table[read_index];
    end

    // done and busy
    reg [3:0] in_flight;

    always @(posedge clk) begin
        if (rst) begin
            sc_done <= 1'b0;
            in_flight <= 4'd0;
        end else begin
            sc_done <= table_write & table_last;
            in_flight <= in_flight + {3'd0, red_valid} - {3'd0, table_write & table_last};
        end
    end

    assign sc_busy = (in_flight != 4'd0);

endmodule
