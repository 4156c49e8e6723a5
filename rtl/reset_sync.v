// Reset synchronizer, asserted and released on clk
module reset_sync (
    input  clk,
    input  rst_n_in,
    output port_rst,
    output rst
);

    reg meta_n;
    reg stable_n;
    reg domain_n;

    // Two stages
    always @(posedge clk) begin
        meta_n <= rst_n_in;
        stable_n <= meta_n;
    end

    // The port flags close on the synchronized level and the rest of the
    // domain is reset one edge later, so a handshake on the last edge
    // before a flag falls still meets running logic.
    always @(posedge clk) begin
        domain_n <= stable_n;
    end

    assign port_rst = ~stable_n;
    assign rst = ~domain_n;

endmodule
