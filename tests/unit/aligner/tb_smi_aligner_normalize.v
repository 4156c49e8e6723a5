// Unit bench for smi_aligner_normalize, one operand a cycle, q and zero one edge later
`timescale 1ns/1ps
module tb_smi_aligner_normalize;

    localparam COUNT = 4000;
    localparam LATENCY = 1;

    reg [63:0] vectors [0:COUNT*6-1];

    reg clk;
    reg  signed [35:0] v_re;
    reg  signed [35:0] v_im;
    wire signed [15:0] q_re;
    wire signed [15:0] q_im;
    wire               zero;

    smi_aligner_normalize dut (
        .clk  (clk),
        .v_re (v_re),
        .v_im (v_im),
        .q_re (q_re),
        .q_im (q_im),
        .zero (zero)
    );

    always #0.5 clk = ~clk;

    integer cycle;
    integer m;
    integer errors;
    integer checked;

    initial begin
        $readmemh("normalize36.hex", vectors);
        clk = 0;
        errors = 0;
        checked = 0;

        for (cycle = 0; cycle < COUNT + LATENCY; cycle = cycle + 1) begin
            if (cycle < COUNT) begin
                v_re = vectors[6*cycle];
                v_im = vectors[6*cycle+1];
            end
            #0.25;
            m = cycle - LATENCY;
            if (m >= 0) begin
                checked = checked + 1;
                if (q_re !== vectors[6*m+2][15:0] || q_im !== vectors[6*m+3][15:0] ||
                    zero !== vectors[6*m+5][0]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("FAIL vector %0d got q=(%0d,%0d) zero=%b", m, q_re, q_im, zero);
                end
            end
            @(posedge clk);
            #0.1;
        end

        $display("RESULT smi_aligner_normalize checked %0d errors %0d", checked, errors);
        $finish;
    end

endmodule
