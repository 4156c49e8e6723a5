// Sum of four lane values over two stages: carry-save, then one carry-propagate add
module smi_scalar_sum4 #(
    parameter W = 34,
    parameter SIGNED = 1
) (
    input              clk,
    input  [W-1:0]     x0,
    input  [W-1:0]     x1,
    input  [W-1:0]     x2,
    input  [W-1:0]     x3,
    output [W+1:0]     total
);

    wire [1:0] fill0;
    wire [1:0] fill1;
    wire [1:0] fill2;
    wire [1:0] fill3;
    wire [W+1:0] wide0;
    wire [W+1:0] wide1;
    wire [W+1:0] wide2;
    wire [W+1:0] wide3;

    assign fill0 = {2{(SIGNED != 0) & x0[W-1]}};
    assign fill1 = {2{(SIGNED != 0) & x1[W-1]}};
    assign fill2 = {2{(SIGNED != 0) & x2[W-1]}};
    assign fill3 = {2{(SIGNED != 0) & x3[W-1]}};
    assign wide0 = {fill0, x0};
    assign wide1 = {fill1, x1};
    assign wide2 = {fill2, x2};
    assign wide3 = {fill3, x3};

    // carry-save, four to two
    wire [W+1:0] sum_a;
    wire [W+1:0] carry_a;
    wire [W+1:0] sum_b;
    wire [W+1:0] carry_b;

    assign sum_a = wide0 ^ wide1 ^ wide2;
    assign carry_a = {(wide0[W:0] & wide1[W:0]) | (wide0[W:0] & wide2[W:0]) | (wide1[W:0] & wide2[W:0]), 1'b0};
    assign sum_b = sum_a ^ carry_a ^ wide3;
    assign carry_b = {(sum_a[W:0] & carry_a[W:0]) | (sum_a[W:0] & wide3[W:0]) | (carry_a[W:0] & wide3[W:0]), 1'b0};

    // The top bit of sum_b equals bit W when the inputs are signed and is zero otherwise,
    // so it is not registered.
    reg [W:0]   sum_reg;
    reg [W+1:0] carry_reg;

    always @(posedge clk) begin
        sum_reg <= sum_b[W:0];
        carry_reg <= carry_b;
    end

    // carry-propagate add
    wire        sum_top = (SIGNED != 0) & sum_reg[W];
    reg [W+1:0] total_reg;

    always @(posedge clk) begin
        total_reg <= {sum_top, sum_reg} + carry_reg;
    end

    assign total = total_reg;

endmodule
