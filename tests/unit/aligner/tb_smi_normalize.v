// Unit bench for smi_normalize at W = 36 and W = 16
`timescale 1ns/1ps
module tb_smi_normalize;

    localparam COUNT_WIDE = 4000;
    localparam COUNT_NARROW = 2000;

    reg [63:0] wide_vectors [0:COUNT_WIDE*6-1];
    reg [63:0] narrow_vectors [0:COUNT_NARROW*6-1];

    reg  signed [35:0] wide_re;
    reg  signed [35:0] wide_im;
    wire signed [15:0] wide_q_re;
    wire signed [15:0] wide_q_im;
    wire signed [7:0]  wide_k;
    wire               wide_zero;

    reg  signed [15:0] narrow_re;
    reg  signed [15:0] narrow_im;
    wire signed [15:0] narrow_q_re;
    wire signed [15:0] narrow_q_im;
    wire signed [7:0]  narrow_k;
    wire               narrow_zero;

    smi_normalize #(.W(36)) wide (
        .v_re (wide_re),
        .v_im (wide_im),
        .q_re (wide_q_re),
        .q_im (wide_q_im),
        .k    (wide_k),
        .zero (wide_zero)
    );

    smi_normalize #(.W(16)) narrow (
        .v_re (narrow_re),
        .v_im (narrow_im),
        .q_re (narrow_q_re),
        .q_im (narrow_q_im),
        .k    (narrow_k),
        .zero (narrow_zero)
    );

    integer n;
    integer errors;
    integer checked;

    initial begin
        $readmemh("normalize36.hex", wide_vectors);
        $readmemh("normalize16.hex", narrow_vectors);
        errors = 0;
        checked = 0;

        for (n = 0; n < COUNT_WIDE; n = n + 1) begin
            wide_re = wide_vectors[6*n];
            wide_im = wide_vectors[6*n+1];
            #1;
            checked = checked + 1;
            if (wide_q_re !== wide_vectors[6*n+2][15:0] || wide_q_im !== wide_vectors[6*n+3][15:0] ||
                wide_k !== wide_vectors[6*n+4][7:0] || wide_zero !== wide_vectors[6*n+5][0]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL W=36 v=(%0d,%0d) got q=(%0d,%0d) k=%0d zero=%b", wide_re, wide_im,
                             wide_q_re, wide_q_im, wide_k, wide_zero);
            end
        end

        for (n = 0; n < COUNT_NARROW; n = n + 1) begin
            narrow_re = narrow_vectors[6*n];
            narrow_im = narrow_vectors[6*n+1];
            #1;
            checked = checked + 1;
            if (narrow_q_re !== narrow_vectors[6*n+2][15:0] || narrow_q_im !== narrow_vectors[6*n+3][15:0] ||
                narrow_k !== narrow_vectors[6*n+4][7:0] || narrow_zero !== narrow_vectors[6*n+5][0]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL W=16 v=(%0d,%0d) got q=(%0d,%0d) k=%0d zero=%b", narrow_re, narrow_im,
                             narrow_q_re, narrow_q_im, narrow_k, narrow_zero);
            end
        end

        $display("RESULT smi_normalize checked %0d errors %0d", checked, errors);
        $finish;
    end

endmodule
