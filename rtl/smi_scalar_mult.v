// Signed 17x17 product plus an addend, two register stages
module smi_scalar_mult (
    input                clk,
    input  signed [16:0] a,
    input  signed [16:0] b,
    input  signed [33:0] addend,
    output signed [33:0] p
);

    // b split into an unsigned low byte and a signed high part
    wire signed [8:0] b_low;
    wire signed [8:0] b_high;

    assign b_low = {1'b0, b[7:0]};
    assign b_high = b[16:8];

    // stage 1
    reg signed [25:0] partial_low;
    reg signed [25:0] partial_high;
    reg signed [33:0] addend_1;

    always @(posedge clk) begin
        partial_low <= a * b_low;
        partial_high <= a * b_high;
        addend_1 <= addend;
    end

    // stage 2
    wire signed [33:0] low_extended;
    wire signed [33:0] high_weighted;

    assign low_extended = {{8{partial_low[25]}}, partial_low};
    assign high_weighted = {partial_high, 8'd0};

    reg signed [33:0] product;

    always @(posedge clk) begin
        product <= high_weighted + low_extended + addend_1;
    end

    assign p = product;

endmodule
