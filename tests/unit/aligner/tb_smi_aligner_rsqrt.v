// Unit bench for smi_aligner_rsqrt, one operand a cycle, R * 2^h three cycles later
`timescale 1ns/1ps
module tb_smi_aligner_rsqrt;

    localparam COUNT = 4000;
    localparam LATENCY = 3;

    reg [31:0] vectors [0:COUNT*2-1];

    reg clk;
    reg  [31:0] x;
    wire [16:0] root;

    smi_aligner_rsqrt dut (
        .clk  (clk),
        .x    (x),
        .root (root)
    );

    always #0.5 clk = ~clk;

    integer cycle;
    integer m;
    integer errors;
    integer checked;

    initial begin
        $readmemh("aligner_rsqrt.hex", vectors);
        clk = 0;
        errors = 0;
        checked = 0;

        for (cycle = 0; cycle < COUNT + LATENCY; cycle = cycle + 1) begin
            x = (cycle < COUNT) ? vectors[2*cycle] : 32'hx;
            #0.25;
            m = cycle - LATENCY;
            if (m >= 0) begin
                checked = checked + 1;
                if (root !== vectors[2*m+1][16:0]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("FAIL x=%h got %0d want %0d", vectors[2*m], root, vectors[2*m+1]);
                end
            end
            @(posedge clk);
            #0.1;
        end

        $display("RESULT smi_aligner_rsqrt checked %0d errors %0d", checked, errors);
        $finish;
    end

endmodule
