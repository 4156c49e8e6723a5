// Unit bench for smi_rsqrt, one operand a cycle, result exactly six cycles later
`timescale 1ns/1ps
module tb_smi_rsqrt;

    localparam COUNT = 4000;
    localparam LATENCY = 6;

    reg [31:0] vectors [0:COUNT*3-1];

    reg clk;
    reg  [31:0] x;
    wire [15:0] r;
    wire [3:0]  h;

    smi_rsqrt dut (
        .clk (clk),
        .x   (x),
        .r   (r),
        .h   (h)
    );

    always #0.5 clk = ~clk;

    integer cycle;
    integer m;
    integer errors;
    integer checked;

    initial begin
        $readmemh("rsqrt.hex", vectors);
        clk = 0;
        errors = 0;
        checked = 0;

        for (cycle = 0; cycle < COUNT + LATENCY; cycle = cycle + 1) begin
            x = (cycle < COUNT) ? vectors[3*cycle] : 32'hx;
            #0.25;
            m = cycle - LATENCY;
            if (m >= 0) begin
                checked = checked + 1;
                if (r !== vectors[3*m+1][15:0] || h !== vectors[3*m+2][3:0]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("FAIL x=%h got r=%0d h=%0d want r=%0d h=%0d", vectors[3*m], r, h,
                                 vectors[3*m+1], vectors[3*m+2]);
                end
            end
            @(posedge clk);
            #0.1;
        end

        $display("RESULT smi_rsqrt checked %0d errors %0d", checked, errors);
        $finish;
    end

endmodule
