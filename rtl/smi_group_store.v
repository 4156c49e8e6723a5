// Grouped store: four macros shared by the aligner, the window filler and the
// input writer. The aligner always wins its macro pair, the filler needs all
// four macros, and the writer takes its macro when neither of the others does.
// Nothing is granted during a stall or a core reset.
module smi_group_store (
    input          clk,
    input          rst,
    input          stall,
    input          scan_en,
    input          aln_req,
    input          aln_we,
    input          aln_pair,
    input  [7:0]   aln_addr,
    input  [255:0] aln_wdata,
    output [255:0] aln_rdata,
    input          fill_req,
    input  [7:0]   fill_addr,
    output         fill_gnt,
    output [511:0] fill_rdata,
    input          wr_req,
    input  [1:0]   wr_macro,
    input  [7:0]   wr_addr,
    input  [127:0] wr_wdata,
    output         wr_gnt
);

    wire         hold_off = stall | rst;
    wire [3:0]   aln_use = aln_req ? (aln_pair ? 4'b1100 : 4'b0011) : 4'b0000;
    wire         fill_use = fill_req & ~aln_req;
    wire [3:0]   wr_target = 4'b0001 << wr_macro;
    wire [3:0]   wr_use = (wr_req & ~fill_use) ? (wr_target & ~aln_use) : 4'b0000;
    wire [3:0]   ce = (aln_use | {4{fill_use}} | wr_use) & ~{4{hold_off}};
    wire [3:0]   we = (aln_use & {4{aln_we}}) | wr_use;
    wire [7:0]   addr_low = aln_use[0] ? aln_addr : (fill_use ? fill_addr : wr_addr);
    wire [7:0]   addr_high = aln_use[2] ? aln_addr : (fill_use ? fill_addr : wr_addr);
    wire [127:0] wdata0 = aln_use[0] ? aln_wdata[127:0] : wr_wdata;
    wire [127:0] wdata1 = aln_use[0] ? aln_wdata[255:128] : wr_wdata;
    wire [127:0] wdata2 = aln_use[2] ? aln_wdata[127:0] : wr_wdata;
    wire [127:0] wdata3 = aln_use[2] ? aln_wdata[255:128] : wr_wdata;
    wire [127:0] rdata0;
    wire [127:0] rdata1;
    wire [127:0] rdata2;
    wire [127:0] rdata3;
    reg          read_pair;

    // Grants
    assign fill_gnt = ~aln_req & ~hold_off;
    assign wr_gnt = ((wr_target & aln_use) == 4'b0000) & ~fill_use & ~hold_off;

    // Macros
    sram_256x128 gs_ram0 (
        .clk     (clk),
        .ce      (ce[0]),
        .we      (we[0]),
        .addr    (addr_low),
        .wdata   (wdata0),
        .stall   (stall),
        .scan_en (scan_en),
        .rdata   (rdata0)
    );

    sram_256x128 gs_ram1 (
        .clk     (clk),
        .ce      (ce[1]),
        .we      (we[1]),
        .addr    (addr_low),
        .wdata   (wdata1),
        .stall   (stall),
        .scan_en (scan_en),
        .rdata   (rdata1)
    );

    sram_256x128 gs_ram2 (
        .clk     (clk),
        .ce      (ce[2]),
        .we      (we[2]),
        .addr    (addr_high),
        .wdata   (wdata2),
        .stall   (stall),
        .scan_en (scan_en),
        .rdata   (rdata2)
    );

    sram_256x128 gs_ram3 (
        .clk     (clk),
        .ce      (ce[3]),
        .we      (we[3]),
        .addr    (addr_high),
        .wdata   (wdata3),
        .stall   (stall),
        .scan_en (scan_en),
        .rdata   (rdata3)
    );

    // Read data for the aligner follows the pair it last read
    always @(posedge clk) begin
        if (aln_req & ~aln_we & ~hold_off)
            read_pair <= aln_pair;
    end

    assign aln_rdata = read_pair ? {rdata3, rdata2} : {rdata1, rdata0};
    assign fill_rdata = {rdata3, rdata2, rdata1, rdata0};

endmodule
