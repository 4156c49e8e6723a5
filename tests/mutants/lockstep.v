// Reference RTL and the mutable copy side by side; the bench sees the copy
module alassio_smi #(
    parameter LANES = 4
) (
    input          clk,
    input          rst_n,
    input          reg_clk,
    input          reg_rst_n,
    input          grp_valid,
    output         grp_ready,
    input  [127:0] grp_data,
    output         tone_valid,
    input          tone_ready,
    output [127:0] tone_data,
    output         tone_last,
    input          reg_req,
    input          reg_write,
    input  [7:0]   reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,
    input          scan_en,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    wire         ref_grp_ready;
    wire         ref_tone_valid;
    wire [127:0] ref_tone_data;
    wire         ref_tone_last;
    wire         ref_reg_ack;
    wire [31:0]  ref_reg_rdata;
    wire [15:0]  ref_scan_out;

    ref_alassio_smi #(
        .LANES (LANES)
    ) reference (
        .clk        (clk),
        .rst_n      (rst_n),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .grp_valid  (grp_valid),
        .grp_ready  (ref_grp_ready),
        .grp_data   (grp_data),
        .tone_valid (ref_tone_valid),
        .tone_ready (tone_ready),
        .tone_data  (ref_tone_data),
        .tone_last  (ref_tone_last),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (ref_reg_ack),
        .reg_rdata  (ref_reg_rdata),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (ref_scan_out)
    );

    mut_alassio_smi #(
        .LANES (LANES)
    ) mutated (
        .clk        (clk),
        .rst_n      (rst_n),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .grp_valid  (grp_valid),
        .grp_ready  (grp_ready),
        .grp_data   (grp_data),
        .tone_valid (tone_valid),
        .tone_ready (tone_ready),
        .tone_data  (tone_data),
        .tone_last  (tone_last),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Every output is compared in every cycle of its clock, valid or not
    integer differences = 0;
    integer compared = 0;

    always @(negedge clk) begin
        compared = compared + 1;
        if ({grp_ready, tone_valid, tone_data, tone_last, scan_out} !==
            {ref_grp_ready, ref_tone_valid, ref_tone_data, ref_tone_last, ref_scan_out}) begin
            differences = differences + 1;
            if (differences <= 5)
                $display("LOCKSTEP clk outputs differ at %0t: ready %b/%b valid %b/%b last %b/%b data %h/%h",
                         $time, grp_ready, ref_grp_ready, tone_valid, ref_tone_valid, tone_last,
                         ref_tone_last, tone_data, ref_tone_data);
        end
    end

    always @(negedge reg_clk) begin
        compared = compared + 1;
        if ({reg_ack, reg_rdata} !== {ref_reg_ack, ref_reg_rdata}) begin
            differences = differences + 1;
            if (differences <= 5)
                $display("LOCKSTEP reg_clk outputs differ at %0t: ack %b/%b rdata %h/%h",
                         $time, reg_ack, ref_reg_ack, reg_rdata, ref_reg_rdata);
        end
    end

    final
        $display("LOCKSTEP %0d differences in %0d compared cycles", differences, compared);

endmodule
