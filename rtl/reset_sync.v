// Reset synchronizer, asserted asynchronously and released on clk
module reset_sync (
    input  clk,
    input  rst_n_in,
    output rst
);

    reg meta_n;
    reg stable_n;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta_n <= 1'b0;
            stable_n <= 1'b0;
        end else begin
            meta_n <= 1'b1;
            stable_n <= meta_n;
        end
    end

    assign rst = ~stable_n;

endmodule
