// Clock gate, kit ICG cell with its test enable on scan_en
module clock_gate (
    input  clk,
    input  en,
    input  scan_en,
    output gclk
);

    ICGx1_ASAP7_75t_L icg (
        .CLK  (clk),
        .ENA  (en),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
