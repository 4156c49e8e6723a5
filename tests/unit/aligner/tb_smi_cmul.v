// Unit bench for smi_cmul, both CONJ_A settings, one operand pair a cycle
`timescale 1ns/1ps
module tb_smi_cmul;

    localparam COUNT = 4000;
    localparam LATENCY = 2;

    reg [63:0] vectors [0:COUNT*8-1];

    reg clk;
    reg signed [15:0] a_re;
    reg signed [15:0] a_im;
    reg signed [15:0] b_re;
    reg signed [15:0] b_im;
    wire signed [32:0] plain_re;
    wire signed [32:0] plain_im;
    wire signed [32:0] conj_re;
    wire signed [32:0] conj_im;

    smi_cmul #(.CONJ_A(0)) plain (
        .clk  (clk),
        .a_re (a_re),
        .a_im (a_im),
        .b_re (b_re),
        .b_im (b_im),
        .p_re (plain_re),
        .p_im (plain_im)
    );

    smi_cmul #(.CONJ_A(1)) conjugate (
        .clk  (clk),
        .a_re (a_re),
        .a_im (a_im),
        .b_re (b_re),
        .b_im (b_im),
        .p_re (conj_re),
        .p_im (conj_im)
    );

    always #0.5 clk = ~clk;

    integer cycle;
    integer m;
    integer errors;
    integer checked;

    initial begin
        $readmemh("cmul.hex", vectors);
        clk = 0;
        errors = 0;
        checked = 0;

        for (cycle = 0; cycle < COUNT + LATENCY; cycle = cycle + 1) begin
            if (cycle < COUNT) begin
                a_re = vectors[8*cycle];
                a_im = vectors[8*cycle+1];
                b_re = vectors[8*cycle+2];
                b_im = vectors[8*cycle+3];
            end
            #0.25;
            m = cycle - LATENCY;
            if (m >= 0) begin
                checked = checked + 1;
                if (plain_re !== vectors[8*m+4][32:0] || plain_im !== vectors[8*m+5][32:0] ||
                    conj_re !== vectors[8*m+6][32:0] || conj_im !== vectors[8*m+7][32:0]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("FAIL vector %0d got %0d %0d %0d %0d", m, plain_re, plain_im, conj_re, conj_im);
                end
            end
            @(posedge clk);
            #0.1;
        end

        $display("RESULT smi_cmul checked %0d errors %0d", checked, errors);
        $finish;
    end

endmodule
