// Simulation model of the kit clock gate ICGx1_ASAP7_75t_L
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latched;

    // Transparent while the clock is low
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
