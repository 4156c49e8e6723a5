// Every root R through root_square_mult, against the copy with mutant 27
`timescale 1ns / 1ps

module square_tb;

    reg clk = 1'b0;
    reg [15:0] root = 16'd0;
    wire signed [33:0] product;
    wire signed [33:0] mutated_product;

    always #1 clk = ~clk;

    smi_scalar_mult #(
        .B_SIGNED (0)
    ) reference (
        .clk   (clk),
        .a     ({1'b0, root}),
        .b     ({1'b0, root}),
        .round (2'b10),
        .p     (product)
    );

    mut_smi_scalar_mult #(
        .B_SIGNED (0),
        .MUTABLE  (1)
    ) mutated (
        .clk   (clk),
        .a     ({1'b0, root}),
        .b     ({1'b0, root}),
        .round (2'b10),
        .p     (mutated_product)
    );

    integer value;
    reg signed [33:0] expected;
    integer low_differ = 0;
    integer high_differ = 0;
    integer wrong = 0;

    initial begin
        for (value = 0; value < 65536; value = value + 1) begin
            root = value;
            @(posedge clk);
            @(posedge clk);
            @(negedge clk);
            expected = value * value + 32768;
            if (product !== expected)
                wrong = wrong + 1;
            if (mutated_product[15:0] !== product[15:0])
                low_differ = low_differ + 1;
            if (mutated_product[31:16] !== product[31:16])
                high_differ = high_differ + 1;
        end
        $display("square: %0d roots, %0d products wrong, mutant changes bits 15:0 of %0d and bits 31:16 of %0d",
                 value, wrong, low_differ, high_differ);
        if (wrong == 0 && low_differ > 0 && high_differ == 0)
            $display("PASS square_tb");
        else
            $display("FAIL square_tb");
        $finish;
    end

endmodule
