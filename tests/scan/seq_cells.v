// Flip-flop models for the scan shift simulation. QN has a 10 ps delay so
// that flops behind a deeper branch of the zero-delay clock tree still see
// the old value of their neighbour.
`timescale 1ns/1ps

module SDFH_model (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK)
        QN <= #0.01 ~(SE ? SI : D);
endmodule

module DFFHQN_model (output reg QN, input D, input CLK);
    always @(posedge CLK)
        QN <= #0.01 ~D;
endmodule

module DFFASRHQN_model (output reg QN, input D, input RESETN, input SETN, input CLK);
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!RESETN)
            QN <= #0.01 1'b1;
        else if (!SETN)
            QN <= #0.01 1'b0;
        else
            QN <= #0.01 ~D;
endmodule
