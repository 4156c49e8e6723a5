// Input writer and grouped store under random grants, stalls and resets
`timescale 1ns / 1ps

module writer_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    reg start = 1'b0;
    reg stall = 1'b0;
    reg scan_en = 1'b0;
    reg [3:0] cfg_rows = 4'd8;
    reg [2:0] cfg_cols = 3'd2;
    reg [8:0] cfg_groups = 9'd1;
    reg grp_valid = 1'b0;
    reg [127:0] grp_data = 128'd0;
    reg aln_req = 1'b0;
    reg aln_pair = 1'b0;
    reg [7:0] aln_addr = 8'd0;
    reg fill_req = 1'b0;
    reg [7:0] fill_addr = 8'd0;

    wire port_rst;
    wire rst;
    wire grp_ready;
    wire wr_req;
    wire [1:0] wr_macro;
    wire [7:0] wr_addr;
    wire [127:0] wr_wdata;
    wire wr_gnt;
    wire [8:0] written_count;
    wire [255:0] aln_rdata;
    wire fill_gnt;
    wire [511:0] fill_rdata;

    always #0.4705 clk = ~clk;

    reset_sync u_reset (.clk(clk), .rst_n_in(rst_n), .port_rst(port_rst), .rst(rst));

    smi_input_writer u_writer (
        .clk(clk), .rst(rst), .port_rst(port_rst), .start(start), .cfg_rows(cfg_rows), .cfg_cols(cfg_cols),
        .cfg_groups(cfg_groups), .grp_valid(grp_valid), .grp_data(grp_data), .grp_ready(grp_ready),
        .wr_req(wr_req), .wr_macro(wr_macro), .wr_addr(wr_addr), .wr_wdata(wr_wdata), .wr_gnt(wr_gnt),
        .written_count(written_count)
    );

    smi_group_store u_store (
        .clk(clk), .rst(rst), .stall(stall), .scan_en(scan_en),
        .aln_req(aln_req), .aln_we(1'b0), .aln_pair(aln_pair), .aln_addr(aln_addr), .aln_wdata(256'd0),
        .aln_rdata(aln_rdata), .fill_req(fill_req), .fill_addr(fill_addr), .fill_gnt(fill_gnt),
        .fill_rdata(fill_rdata), .wr_req(wr_req), .wr_macro(wr_macro), .wr_addr(wr_addr),
        .wr_wdata(wr_wdata), .wr_gnt(wr_gnt)
    );

    integer errors = 0;
    integer seed = 1;
    integer accepted = 0;
    integer in_flight = 0;
    integer stall_beats = 0;
    integer aln_density = 30;
    integer fill_density = 30;
    integer stall_density = 10;
    integer valid_density = 80;
    integer reads_checked = 0;
    integer writes_seen = 0;
    reg [127:0] beats [0:2047];
    reg aln_pending = 1'b0;
    reg [255:0] aln_expected;
    reg fill_pending = 1'b0;
    reg beat_taken = 1'b0;
    reg [511:0] fill_expected;

    task fail;
        input [8*64-1:0] what;
        begin
            $display("FAIL %0s at %0t", what, $time);
            errors = errors + 1;
        end
    endtask

    function [127:0] word;
        input [1:0] macro;
        input [7:0] addr;
        begin
            case (macro)
                2'd0: word = u_store.gs_ram0.ram.mem[addr];
                2'd1: word = u_store.gs_ram1.ram.mem[addr];
                2'd2: word = u_store.gs_ram2.ram.mem[addr];
                default: word = u_store.gs_ram3.ram.mem[addr];
            endcase
        end
    endfunction

    // Expected contents of one beat
    function [127:0] masked;
        input [127:0] data;
        input half;
        integer element;
        begin
            masked = data;
            for (element = 0; element < 4; element = element + 1)
                if (4 * half + element >= cfg_rows)
                    masked[32 * element +: 32] = 32'd0;
        end
    endfunction

    task check_group;
        input integer group;
        integer beat;
        reg [1:0] macro;
        reg [7:0] addr;
        begin
            for (beat = 0; beat < 2 * cfg_cols; beat = beat + 1) begin
                macro = {beat[1], beat[0]};
                addr = (cfg_cols > 2) ? (2 * group + beat / 4) : group;
                if (word(macro, addr) !== masked(beats[group * 2 * cfg_cols + beat], beat[0])) begin
                    $display("FAIL group %0d beat %0d: macro %0d addr %0d holds %h", group, beat, macro, addr, word(macro, addr));
                    errors = errors + 1;
                end
            end
        end
    endtask

    // Checks on every edge, taken just before it
    always @(posedge clk) begin
        beat_taken = grp_valid & grp_ready;
        if (rst | scan_en) begin
            stall_beats = 0;
            aln_pending = 1'b0;
            fill_pending = 1'b0;
        end else begin
            if (grp_valid & grp_ready) begin
                accepted = accepted + 1;
                in_flight = in_flight + 1;
                if (stall)
                    stall_beats = stall_beats + 1;
            end
            if (wr_req & wr_gnt) begin
                in_flight = in_flight - 1;
                writes_seen = writes_seen + 1;
            end
            if (in_flight > 2)
                fail("more than two beats buffered");
            if (!stall)
                stall_beats = 0;
            if (stall_beats > 2)
                fail("more than two beats taken in one stall");
            if (wr_gnt & (stall | (fill_req & fill_gnt)))
                fail("writer granted over a stall or the filler");
            if (wr_gnt & aln_req & (aln_pair == wr_macro[1]))
                fail("writer granted on the aligner's pair");
            if (fill_gnt & (stall | aln_req))
                fail("filler granted over a stall or the aligner");

            // Read data arrives in the first unstalled cycle after the read
            if (aln_pending & ~stall) begin
                if (aln_rdata !== aln_expected)
                    fail("aligner read data");
                reads_checked = reads_checked + 1;
                aln_pending = 1'b0;
            end
            if (fill_pending & ~stall) begin
                if (fill_rdata !== fill_expected)
                    fail("filler read data");
                reads_checked = reads_checked + 1;
                fill_pending = 1'b0;
            end
            if (aln_req & ~stall) begin
                aln_pending = 1'b1;
                if (aln_pair)
                    aln_expected = {word(2'd3, aln_addr), word(2'd2, aln_addr)};
                else
                    aln_expected = {word(2'd1, aln_addr), word(2'd0, aln_addr)};
            end
            if (fill_req & fill_gnt) begin
                fill_pending = 1'b1;
                fill_expected = {word(2'd3, fill_addr), word(2'd2, fill_addr), word(2'd1, fill_addr), word(2'd0, fill_addr)};
            end
        end
    end

    // Macro enables stay low in a stall, a reset and scan shift
    always @(negedge clk) begin
        if ((stall | rst | scan_en) & (u_store.gs_ram0.ram.ce_in | u_store.gs_ram1.ram.ce_in | u_store.gs_ram2.ram.ce_in | u_store.gs_ram3.ram.ce_in))
            fail("macro enabled in a stall, reset or scan shift");
    end

    // Written groups are complete in the store when counted
    reg [8:0] written_before = 9'd0;
    always @(posedge clk) begin
        #0.1;
        if (!rst && written_count != 0 && written_count != written_before)
            check_group(written_count - 1);
        written_before = written_count;
    end

    // Random traffic, driven after each edge
    always @(posedge clk) begin
        #0.2;
        if (beat_taken)
            grp_valid = 1'b0;
        if (!grp_valid && (($random(seed) & 127) < valid_density))
            grp_valid = 1'b1;
        grp_data = beats[accepted];
        aln_req = (($random(seed) & 127) < aln_density);
        aln_pair = $random(seed);
        aln_addr = $random(seed) & 8'h3F;
        fill_req = (($random(seed) & 127) < fill_density);
        fill_addr = $random(seed) & 8'h3F;
        stall = (($random(seed) & 127) < stall_density) ? ~stall : stall;
    end


    task run_report;
        input [3:0] rows;
        input [2:0] cols;
        input [8:0] groups;
        integer beat;
        integer total;
        integer cycles;
        begin
            @(posedge clk);
            #0.3;
            cfg_rows = rows;
            cfg_cols = cols;
            cfg_groups = groups;
            total = groups * 2 * cols;
            for (beat = 0; beat < total; beat = beat + 1)
                beats[beat] = {$random(seed), $random(seed), $random(seed), $random(seed)};
            accepted = 0;
            if (grp_ready)
                fail("ready before start");
            start = 1'b1;
            @(posedge clk);
            #0.3;
            start = 1'b0;
            cycles = 0;
            while ((written_count != groups || accepted != total) && cycles < 20 * total + 200) begin
                @(posedge clk);
                #0.3;
                cycles = cycles + 1;
            end
            repeat (20) @(posedge clk);
            #0.3;
            if (accepted != total)
                $display("FAIL accepted %0d of %0d beats", accepted, total);
            if (accepted != total)
                errors = errors + 1;
            if (written_count != groups)
                fail("written count");
            if (grp_ready)
                fail("ready after the last beat");
            for (beat = 0; beat < groups; beat = beat + 1)
                check_group(beat);
            $display("report rows %0d cols %0d groups %0d: %0d beats in %0d cycles", rows, cols, groups, total, cycles);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        #5;
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        run_report(4'd8, 3'd2, 9'd20);
        run_report(4'd3, 3'd4, 9'd9);
        run_report(4'd5, 3'd1, 9'd7);
        run_report(4'd1, 3'd3, 9'd4);
        run_report(4'd6, 3'd2, 9'd1);

        // Heavy competition for the store
        aln_density = 70;
        fill_density = 70;
        stall_density = 30;
        run_report(4'd8, 3'd4, 9'd6);

        // Ready held off by a long stall
        aln_density = 20;
        fill_density = 20;
        stall_density = 0;
        stall = 1'b1;
        run_report_stalled;

        // Core reset in mid-traffic
        stall_density = 10;
        fork
            run_report_aborted;
            begin
                repeat (60) @(posedge clk);
                #0.37;
                rst_n = 1'b0;
                repeat (3) @(posedge clk);
                #0.01;
                if (grp_ready)
                    fail("ready in reset");
                #40;
                rst_n = 1'b1;
            end
        join
        wait (rst == 1'b0);
        if (grp_ready)
            fail("ready after reset without start");
        in_flight = 0;
        run_report(4'd7, 3'd2, 9'd12);

        // Scan shift with requests still arriving
        scan_en = 1'b1;
        repeat (50) @(posedge clk);
        #0.3;
        scan_en = 1'b0;

        $display("%0d reads checked, %0d writes", reads_checked, writes_seen);
        if (errors == 0)
            $display("PASS writer_tb");
        else
            $display("FAIL writer_tb: %0d errors", errors);
        $finish;
    end

    task run_report_stalled;
        begin
            fork
                run_report(4'd8, 3'd2, 9'd8);
                begin
                    repeat (200) @(posedge clk);
                    if (accepted > 2)
                        fail("grouped port kept taking beats in a stall");
                    #0.25;
                    stall = 1'b0;
                    stall_density = 10;
                end
            join
        end
    endtask

    task run_report_aborted;
        integer beat;
        begin
            cfg_rows = 4'd8;
            cfg_cols = 3'd2;
            cfg_groups = 9'd30;
            for (beat = 0; beat < 120; beat = beat + 1)
                beats[beat] = {$random(seed), $random(seed), $random(seed), $random(seed)};
            accepted = 0;
            @(posedge clk);
            #0.3;
            start = 1'b1;
            @(posedge clk);
            #0.3;
            start = 1'b0;
            repeat (80) @(posedge clk);
        end
    endtask

    initial begin
        #200000;
        $display("FAIL writer_tb: watchdog");
        $finish;
    end

endmodule
