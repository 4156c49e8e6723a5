// Alassio-SMI top level
module alassio_smi #(
    parameter LANES = 4
) (
    input          clk,
    input          rst_n,
    input          reg_clk,
    input          reg_rst_n,
    input          grp_valid,
    output         grp_ready,
    input  [127:0] grp_data,
    output         tone_valid,
    input          tone_ready,
    output [127:0] tone_data,
    output         tone_last,
    input          reg_req,
    input          reg_write,
    input  [7:0]   reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    wire         port_rst;
    wire         rst;
    wire         reg_port_rst;
    wire         reg_rst;

    wire         regs_ack;
    wire [31:0]  regs_rdata;
    wire         start_request;
    wire         start_request_sync;
    wire         core_busy;
    wire         core_busy_sync;
    wire         core_reset_sync;
    wire [3:0]   reg_rows;
    wire [2:0]   reg_cols;
    wire         reg_grp16;
    wire         reg_smooth;
    wire [8:0]   reg_groups;
    wire [12:0]  reg_tones;

    wire [3:0]   cfg_rows;
    wire [2:0]   cfg_cols;
    wire         cfg_grp16;
    wire         cfg_smooth;
    wire [8:0]   cfg_groups;
    wire [12:0]  cfg_tones;
    wire         start;
    wire         active;
    wire         done;
    wire         stall;

    wire         wr_req;
    wire [1:0]   wr_macro;
    wire [7:0]   wr_addr;
    wire [127:0] wr_wdata;
    wire         wr_gnt;
    wire [8:0]   written_count;

    wire [8:0]   aligned_count;
    wire         aln_req;
    wire         aln_we;
    wire         aln_pair;
    wire [7:0]   aln_addr;
    wire [255:0] aln_wdata;
    wire [255:0] aln_rdata;

    wire         fill_req;
    wire [7:0]   fill_addr;
    wire         fill_gnt;
    wire [511:0] fill_rdata;

    // Resets
    reset_sync u_core_reset (
        .clk      (clk),
        .rst_n_in (rst_n),
        .port_rst (port_rst),
        .rst      (rst)
    );

    reset_sync u_reg_reset (
        .clk      (reg_clk),
        .rst_n_in (reg_rst_n),
        .port_rst (reg_port_rst),
        .rst      (reg_rst)
    );

    // Register port
    smi_regs #(
        .LANES (LANES)
    ) u_regs (
        .reg_clk       (reg_clk),
        .reg_rst       (reg_rst),
        .reg_port_rst  (reg_port_rst),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .ack           (regs_ack),
        .rdata         (regs_rdata),
        .busy          (core_busy_sync),
        .core_reset    (core_reset_sync),
        .start_request (start_request),
        .cfg_rows      (reg_rows),
        .cfg_cols      (reg_cols),
        .cfg_grp16     (reg_grp16),
        .cfg_smooth    (reg_smooth),
        .cfg_groups    (reg_groups),
        .cfg_tones     (reg_tones)
    );

    assign reg_ack = regs_ack;
    assign reg_rdata = regs_rdata & {32{regs_ack}};

    // Clock crossings. The synchronizers reset to 1, so the register side
    // reads busy until it has seen the core, and the core does not take the
    // reset value of its synchronizer for a released request. The core reset
    // crosses apart from busy so that a start lost to it is never read as taken.
    // It crosses from the port level, which rises a cycle before any busy that
    // a start taken in the reset window can raise.
    sync_2ff #(
        .RESET_VALUE (1)
    ) u_start_sync (
        .clk (clk),
        .rst (rst),
        .d   (start_request),
        .q   (start_request_sync)
    );

    sync_2ff #(
        .RESET_VALUE (1)
    ) u_busy_sync (
        .clk (reg_clk),
        .rst (reg_rst),
        .d   (core_busy),
        .q   (core_busy_sync)
    );

    sync_2ff #(
        .RESET_VALUE (1)
    ) u_core_reset_sync (
        .clk (reg_clk),
        .rst (reg_rst),
        .d   (port_rst),
        .q   (core_reset_sync)
    );

    // Core control
    smi_core_ctrl u_core_ctrl (
        .clk           (clk),
        .rst           (rst),
        .start_request (start_request_sync),
        .done          (done),
        .written_count (written_count),
        .reg_rows      (reg_rows),
        .reg_cols      (reg_cols),
        .reg_grp16     (reg_grp16),
        .reg_smooth    (reg_smooth),
        .reg_groups    (reg_groups),
        .reg_tones     (reg_tones),
        .cfg_rows      (cfg_rows),
        .cfg_cols      (cfg_cols),
        .cfg_grp16     (cfg_grp16),
        .cfg_smooth    (cfg_smooth),
        .cfg_groups    (cfg_groups),
        .cfg_tones     (cfg_tones),
        .start         (start),
        .active        (active),
        .busy          (core_busy)
    );

    // Grouped input
    smi_input_writer u_input_writer (
        .clk           (clk),
        .rst           (rst),
        .port_rst      (port_rst),
        .start         (start),
        .cfg_rows      (cfg_rows),
        .cfg_cols      (cfg_cols),
        .cfg_groups    (cfg_groups),
        .grp_valid     (grp_valid),
        .grp_data      (grp_data),
        .grp_ready     (grp_ready),
        .wr_req        (wr_req),
        .wr_macro      (wr_macro),
        .wr_addr       (wr_addr),
        .wr_wdata      (wr_wdata),
        .wr_gnt        (wr_gnt),
        .written_count (written_count)
    );

    smi_group_store u_group_store (
        .clk        (clk),
        .rst        (rst),
        .stall      (stall),
        .scan_en    (scan_en),
        .aln_req    (aln_req),
        .aln_we     (aln_we),
        .aln_pair   (aln_pair),
        .aln_addr   (aln_addr),
        .aln_wdata  (aln_wdata),
        .aln_rdata  (aln_rdata),
        .fill_req   (fill_req),
        .fill_addr  (fill_addr),
        .fill_gnt   (fill_gnt),
        .fill_rdata (fill_rdata),
        .wr_req     (wr_req),
        .wr_macro   (wr_macro),
        .wr_addr    (wr_addr),
        .wr_wdata   (wr_wdata),
        .wr_gnt     (wr_gnt)
    );

    // Phase aligner
    smi_aligner u_aligner (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .stall         (stall),
        .active        (active),
        .cfg_cols      (cfg_cols),
        .cfg_groups    (cfg_groups),
        .start         (start),
        .written_count (written_count),
        .aligned_count (aligned_count),
        .aln_req       (aln_req),
        .aln_we        (aln_we),
        .aln_pair      (aln_pair),
        .aln_addr      (aln_addr),
        .aln_wdata     (aln_wdata),
        .aln_rdata     (aln_rdata)
    );

    // Tone engine and output stream
    smi_tone_engine u_tone_engine (
        .clk           (clk),
        .rst           (rst),
        .port_rst      (port_rst),
        .scan_en       (scan_en),
        .active        (active),
        .stall         (stall),
        .cfg_rows      (cfg_rows),
        .cfg_cols      (cfg_cols),
        .cfg_grp16     (cfg_grp16),
        .cfg_smooth    (cfg_smooth),
        .cfg_groups    (cfg_groups),
        .cfg_tones     (cfg_tones),
        .start         (start),
        .aligned_count (aligned_count),
        .fill_req      (fill_req),
        .fill_addr     (fill_addr),
        .fill_gnt      (fill_gnt),
        .fill_rdata    (fill_rdata),
        .tone_valid    (tone_valid),
        .tone_data     (tone_data),
        .tone_last     (tone_last),
        .tone_ready    (tone_ready),
        .done          (done)
    );

    // Scan chains are stitched in the layout flow
    assign scan_out = 16'd0;

endmodule
