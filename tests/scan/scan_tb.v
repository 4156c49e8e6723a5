// Shifts a pseudo-random stream through all 16 chains and checks what
// comes out. Chain lengths arrive as plusargs +length0= to +length15=.
`timescale 1ns/1ps

module scan_tb;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    alassio_smi dut (
        .clk(clk), .rst_n(1'b0), .reg_clk(reg_clk), .reg_rst_n(1'b0),
        .grp_valid(1'b0), .grp_ready(), .grp_data(128'd0),
        .tone_valid(), .tone_ready(1'b0), .tone_data(), .tone_last(),
        .reg_req(1'b0), .reg_write(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0), .reg_ack(), .reg_rdata(),
        .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );

    integer length [0:15];
    integer failed [0:15];
    reg sent [0:15][0:8191];
    integer chain;
    integer given;
    integer cycle;
    integer cycles;
    integer errors;
    reg [31:0] lfsr;
    reg expected;
    reg [8*16-1:0] key;

    initial begin
        cycles = 0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            given = 0;
            $sformat(key, "length%0d=%%d", chain);
            if (!$value$plusargs(key, given))
                $display("no length given for chain %0d", chain);
            length[chain] = given;
            failed[chain] = 0;
            if (length[chain] + 200 > cycles)
                cycles = length[chain] + 200;
        end
        if (cycles > 8192) begin
            $display("SCAN FAIL chains longer than the bench holds");
            $finish;
        end

        errors = 0;
        lfsr = 32'h1d872b41;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < 16; chain = chain + 1) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                sent[chain][cycle] = lfsr[0];
                scan_in[chain] = lfsr[0];
            end
            #5;
            clk = 1'b1;
            reg_clk = 1'b1;
            #5;
            clk = 1'b0;
            reg_clk = 1'b0;

            // Each SDFH stage inverts, so an odd chain returns the stream inverted.
            for (chain = 0; chain < 16; chain = chain + 1) begin
                if (length[chain] > 0 && cycle >= length[chain] - 1) begin
                    expected = sent[chain][cycle - length[chain] + 1] ^ length[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (failed[chain] < 3)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                        failed[chain] = failed[chain] + 1;
                        errors = errors + 1;
                    end
                end
            end
        end

        for (chain = 0; chain < 16; chain = chain + 1) begin
            if (length[chain] == 0) begin
                $display("chain %0d has no flops", chain);
                errors = errors + 1;
            end
            if (failed[chain] > 0)
                $display("chain %0d: %0d mismatches", chain, failed[chain]);
        end
        if (errors == 0)
            $display("SCAN PASS 16 chains, %0d shift cycles", cycles);
        else
            $display("SCAN FAIL %0d mismatches", errors);
        $finish;
    end

endmodule
