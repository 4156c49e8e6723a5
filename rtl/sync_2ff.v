// Two-stage level synchronizer
module sync_2ff #(
    parameter RESET_VALUE = 0
) (
    input  clk,
    input  rst,
    input  d,
    output q
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        if (rst) begin
            meta <= (RESET_VALUE != 0);
            stable <= (RESET_VALUE != 0);
        end else begin
            meta <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
