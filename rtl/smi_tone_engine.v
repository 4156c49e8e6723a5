// Sequencer, four lanes, scalar unit, expanded store and output stage of the tone engine.
// The sequencer, lanes and scalar unit run on gated clocks that stop during a stall, while
// the output stage and the macro wrappers stay on the raw clock.
module smi_tone_engine (
    input          clk,
    input          rst,
    input          port_rst,
    input          scan_en,
    input          active,
    output         stall,

    input  [3:0]   cfg_rows,
    input  [2:0]   cfg_cols,
    input          cfg_grp16,
    input          cfg_smooth,
    input  [8:0]   cfg_groups,
    input  [12:0]  cfg_tones,
    input          start,
    input  [8:0]   aligned_count,

    output         fill_req,
    output [7:0]   fill_addr,
    input          fill_gnt,
    input  [511:0] fill_rdata,

    output         tone_valid,
    output [127:0] tone_data,
    output         tone_last,
    input          tone_ready,
    output         done
);

    localparam LANES = 4;

    // Gated clocks
    wire unit_enable = (active & ~stall) | rst | start;
    wire sequencer_clk;
    wire scalar_clk;
    wire [LANES-1:0] lane_clk;

    clock_gate sequencer_gate (
        .clk     (clk),
        .en      (unit_enable),
        .scan_en (scan_en),
        .gclk    (sequencer_clk)
    );

    clock_gate scalar_gate (
        .clk     (clk),
        .en      (unit_enable),
        .scan_en (scan_en),
        .gclk    (scalar_clk)
    );

    // Sequencer
    wire        fill_valid;
    wire [1:0]  fill_slot;
    wire        fill_pair;
    wire [1:0]  fill_shift;
    wire        fill_first;
    wire        tok_valid;
    wire [2:0]  tok_pass;
    wire        tok_final;
    wire [1:0]  tok_col;
    wire        tok_half;
    wire [5:0]  tok_tone;
    wire        tok_first;
    wire        tok_last;
    wire [3:0]  tok_weight;
    wire [1:0]  tok_slot_lo;
    wire [1:0]  tok_slot_hi;
    wire        tok_bank;
    wire [127:0] sc_rd_sel;
    wire [35:0] sc_rd_k;
    wire        sc_done;
    wire        xs0_ce;
    wire        xs0_we;
    wire [7:0]  xs0_addr;
    wire        xs1_ce;
    wire        xs1_we;
    wire [7:0]  xs1_addr;
    wire        push;
    wire        push_last;

    wire [LANES-1:0] y_valid;
    wire [127:0]     y_word;
    wire [LANES-1:0] y_final;
    wire [LANES-1:0] y_half;
    wire [2:0]       y_pass [0:LANES-1];
    wire [1:0]       y_col [0:LANES-1];
    wire [5:0]       y_tone [0:LANES-1];

    // The sequencer sees no edge while stalled, so start must stay high
    // until the first cycle without a stall.
    smi_sequencer sequencer (
        .clk           (sequencer_clk),
        .rst           (rst),
        .stall         (stall),
        .start         (start),
        .cfg_cols      (cfg_cols),
        .cfg_grp16     (cfg_grp16),
        .cfg_smooth    (cfg_smooth),
        .cfg_groups    (cfg_groups),
        .cfg_tones     (cfg_tones),
        .aligned_count (aligned_count),
        .fill_req      (fill_req),
        .fill_addr     (fill_addr),
        .fill_gnt      (fill_gnt),
        .fill_valid    (fill_valid),
        .fill_slot     (fill_slot),
        .fill_pair     (fill_pair),
        .fill_shift    (fill_shift),
        .fill_first    (fill_first),
        .tok_valid     (tok_valid),
        .tok_pass      (tok_pass),
        .tok_final     (tok_final),
        .tok_col       (tok_col),
        .tok_half      (tok_half),
        .tok_tone      (tok_tone),
        .tok_first     (tok_first),
        .tok_last      (tok_last),
        .tok_weight    (tok_weight),
        .tok_slot_lo   (tok_slot_lo),
        .tok_slot_hi   (tok_slot_hi),
        .tok_bank      (tok_bank),
        .sc_rd_sel     (sc_rd_sel),
        .sc_done       (sc_done),
        .y_valid       (y_valid[0]),
        .y_pass        (y_pass[0]),
        .y_final       (y_final[0]),
        .y_col         (y_col[0]),
        .y_half        (y_half[0]),
        .y_tone        (y_tone[0]),
        .xs0_ce        (xs0_ce),
        .xs0_we        (xs0_we),
        .xs0_addr      (xs0_addr),
        .xs1_ce        (xs1_ce),
        .xs1_we        (xs1_we),
        .xs1_addr      (xs1_addr),
        .push          (push),
        .push_last     (push_last)
    );

    // Expanded store
    wire [127:0] xs0_rdata;
    wire [127:0] xs1_rdata;

    sram_256x128 xs_ram0 (
        .clk     (clk),
        .ce      (xs0_ce),
        .we      (xs0_we),
        .addr    (xs0_addr),
        .wdata   (y_word),
        .stall   (stall),
        .scan_en (scan_en),
        .rdata   (xs0_rdata)
    );

    sram_256x128 xs_ram1 (
        .clk     (clk),
        .ce      (xs1_ce),
        .we      (xs1_we),
        .addr    (xs1_addr),
        .wdata   (y_word),
        .stall   (stall),
        .scan_en (scan_en),
        .rdata   (xs1_rdata)
    );

    wire [127:0] source_word = tok_bank ? xs1_rdata : xs0_rdata;

    // Lanes
    wire [LANES-1:0] red_valid;
    wire [LANES-1:0] red_l_valid;
    wire [2:0]       red_pass [0:LANES-1];
    wire [5:0]       red_tone [0:LANES-1];
    wire [32:0]      red_e [0:LANES-1];
    wire [67:0]      red_p0 [0:LANES-1];
    wire [67:0]      red_p1 [0:LANES-1];
    wire [67:0]      red_p2 [0:LANES-1];
    wire [31:0]      red_l [0:LANES-1];

    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : lane

            clock_gate gate (
                .clk     (clk),
                .en      (unit_enable),
                .scan_en (scan_en),
                .gclk    (lane_clk[i])
            );

            // Fill word, column 2*pair rows i and i+4 then column 2*pair+1 rows i and i+4
            wire [127:0] fill_data = {fill_rdata[384+32*i +: 32], fill_rdata[256+32*i +: 32],
                                      fill_rdata[128+32*i +: 32], fill_rdata[32*i +: 32]};

            smi_lane #(
                .INDEX(i)
            ) unit (
                .clk         (lane_clk[i]),
                .rst         (rst),
                .cfg_rows    (cfg_rows),
                .cfg_cols    (cfg_cols),
                .tok_valid   (tok_valid),
                .tok_pass    (tok_pass),
                .tok_final   (tok_final),
                .tok_col     (tok_col),
                .tok_half    (tok_half),
                .tok_tone    (tok_tone),
                .tok_first   (tok_first),
                .tok_last    (tok_last),
                .tok_weight  (tok_weight),
                .tok_slot_lo (tok_slot_lo),
                .tok_slot_hi (tok_slot_hi),
                .tok_src     (source_word[32*i +: 32]),
                .tok_k       (sc_rd_k),
                .fill_valid  (fill_valid),
                .fill_slot   (fill_slot),
                .fill_pair   (fill_pair),
                .fill_shift  (fill_shift),
                .fill_first  (fill_first),
                .fill_data   (fill_data),
                .y_valid     (y_valid[i]),
                .y           (y_word[32*i +: 32]),
                .y_pass      (y_pass[i]),
                .y_final     (y_final[i]),
                .y_col       (y_col[i]),
                .y_half      (y_half[i]),
                .y_tone      (y_tone[i]),
                .red_valid   (red_valid[i]),
                .red_pass    (red_pass[i]),
                .red_tone    (red_tone[i]),
                .red_e       (red_e[i]),
                .red_p0      (red_p0[i]),
                .red_p1      (red_p1[i]),
                .red_p2      (red_p2[i]),
                .red_l       (red_l[i]),
                .red_l_valid (red_l_valid[i])
            );
        end
    endgenerate

    // Scalar unit
    smi_scalar_unit scalar (
        .clk            (scalar_clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .cfg_cols       (cfg_cols),
        .red_valid      (red_valid[0]),
        .red_pass       (red_pass[0]),
        .red_tone       (red_tone[0]),
        .red_e_l0       (red_e[0]),
        .red_e_l1       (red_e[1]),
        .red_e_l2       (red_e[2]),
        .red_e_l3       (red_e[3]),
        .red_p_l0_m0    (red_p0[0]),
        .red_p_l0_m1    (red_p1[0]),
        .red_p_l0_m2    (red_p2[0]),
        .red_p_l1_m0    (red_p0[1]),
        .red_p_l1_m1    (red_p1[1]),
        .red_p_l1_m2    (red_p2[1]),
        .red_p_l2_m0    (red_p0[2]),
        .red_p_l2_m1    (red_p1[2]),
        .red_p_l2_m2    (red_p2[2]),
        .red_p_l3_m0    (red_p0[3]),
        .red_p_l3_m1    (red_p1[3]),
        .red_p_l3_m2    (red_p2[3]),
        .red_l_l0       (red_l[0]),
        .red_l_l1       (red_l[1]),
        .red_l_l2       (red_l[2]),
        .red_l_l3       (red_l[3]),
        .red_l_valid_l0 (red_l_valid[0]),
        .red_l_valid_l1 (red_l_valid[1]),
        .red_l_valid_l2 (red_l_valid[2]),
        .red_l_valid_l3 (red_l_valid[3]),
        .rd_sel         (sc_rd_sel),
        .rd_k           (sc_rd_k),
        .sc_done        (sc_done),
        .sc_busy        ()
    );

    // Output stage
    smi_output_stage output_stage (
        .clk        (clk),
        .rst        (rst),
        .port_rst   (port_rst),
        .tone_ready (tone_ready),
        .push       (push),
        .push_data  (y_word),
        .push_last  (push_last),
        .stall      (stall),
        .tone_valid (tone_valid),
        .tone_data  (tone_data),
        .tone_last  (tone_last),
        .done       (done)
    );

endmodule
