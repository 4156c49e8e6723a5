// Unit bench for smi_aligner_cmul with the pre-adds formed here, rounding on every other vector
`timescale 1ns/1ps
module tb_smi_aligner_cmul;

    localparam COUNT = 4000;
    localparam LATENCY = 2;

    reg [63:0] vectors [0:COUNT*7-1];

    reg clk;
    reg signed [15:0] a_re;
    reg signed [15:0] a_im;
    reg signed [15:0] b_re;
    reg signed [15:0] b_im;
    reg               round;
    reg signed [16:0] a_diff;
    reg signed [16:0] b_diff;
    reg signed [16:0] b_sum;
    wire signed [32:0] p_re;
    wire signed [32:0] p_im;

    smi_aligner_cmul dut (
        .clk    (clk),
        .a_re   (a_re),
        .a_im   (a_im),
        .a_diff (a_diff),
        .b_re   (b_re),
        .b_diff (b_diff),
        .b_sum  (b_sum),
        .round  (round),
        .p_re   (p_re),
        .p_im   (p_im)
    );

    always #0.5 clk = ~clk;

    integer cycle;
    integer m;
    integer errors;
    integer checked;

    initial begin
        $readmemh("aligner_cmul.hex", vectors);
        clk = 0;
        errors = 0;
        checked = 0;

        for (cycle = 0; cycle < COUNT + LATENCY; cycle = cycle + 1) begin
            if (cycle < COUNT) begin
                a_re = vectors[7*cycle];
                a_im = vectors[7*cycle+1];
                b_re = vectors[7*cycle+2];
                b_im = vectors[7*cycle+3];
                round = vectors[7*cycle+4];
                a_diff = a_re - a_im;
                b_diff = b_im - b_re;
                b_sum = b_re + b_im;
            end
            #0.25;
            m = cycle - LATENCY;
            if (m >= 0) begin
                checked = checked + 1;
                if (p_re !== vectors[7*m+5][32:0] || p_im !== vectors[7*m+6][32:0]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("FAIL vector %0d got %0d %0d", m, p_re, p_im);
                end
            end
            @(posedge clk);
            #0.1;
        end

        $display("RESULT smi_aligner_cmul checked %0d errors %0d", checked, errors);
        $finish;
    end

endmodule
