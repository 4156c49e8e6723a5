// 256x128 SRAM wrapper with the read hold register
module sram_256x128 (
    input          clk,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [127:0] wdata,
    input          stall,
    input          scan_en,
    output [127:0] rdata
);

    wire [127:0] macro_rdata;
    wire         hold_clk;
    reg          read_fresh;
    reg          holding;
    reg  [127:0] hold;

    // Scan shift lowers the enable so that shifting never touches the array
    fakeram_256x128 ram (
        .rd_out  (macro_rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce & ~scan_en)
    );

    // Read tracking
    always @(posedge clk) begin
        read_fresh <= ce & ~we;
        holding <= stall & (read_fresh | holding);
    end

    // The macro output goes unknown after the first stalled edge, so the
    // word is copied on that edge and returned until the stall ends.
    clock_gate hold_gate (
        .clk     (clk),
        .en      (stall & read_fresh),
        .scan_en (scan_en),
        .gclk    (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold <= macro_rdata;
    end

    assign rdata = holding ? hold : macro_rdata;

endmodule
