// Register block, start and busy crossing, core control
`timescale 1ns / 1ps

module control_tb;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg reg_req = 1'b0;
    reg reg_write = 1'b0;
    reg [7:0] reg_addr = 8'd0;
    reg [31:0] reg_wdata = 32'd0;
    reg done = 1'b0;
    reg [8:0] written_count = 9'd0;

    wire port_rst;
    wire rst;
    wire reg_port_rst;
    wire reg_rst;
    wire regs_ack;
    wire [31:0] regs_rdata;
    wire start_request;
    wire start_request_sync;
    wire core_busy;
    wire core_busy_sync;
    wire core_reset_sync;
    wire [3:0] reg_rows;
    wire [2:0] reg_cols;
    wire reg_grp16;
    wire reg_smooth;
    wire [8:0] reg_groups;
    wire [12:0] reg_tones;
    wire [3:0] cfg_rows;
    wire [2:0] cfg_cols;
    wire cfg_grp16;
    wire cfg_smooth;
    wire [8:0] cfg_groups;
    wire [12:0] cfg_tones;
    wire start;
    wire active;

    wire reg_ack = regs_ack;
    wire [31:0] reg_rdata = regs_rdata & {32{reg_ack}};

    real clk_half = 0.4705;
    always #(clk_half) clk = ~clk;
    initial begin
        #3.3;
        forever #5 reg_clk = ~reg_clk;
    end

    reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .port_rst(port_rst), .rst(rst));
    reset_sync u_reg_reset (.clk(reg_clk), .rst_n_in(reg_rst_n), .port_rst(reg_port_rst), .rst(reg_rst));

    smi_regs #(.LANES(4)) u_regs (
        .reg_clk(reg_clk), .reg_rst(reg_rst), .reg_port_rst(reg_port_rst), .reg_req(reg_req), .reg_write(reg_write),
        .reg_addr(reg_addr), .reg_wdata(reg_wdata), .ack(regs_ack), .rdata(regs_rdata),
        .busy(core_busy_sync), .core_reset(core_reset_sync), .start_request(start_request),
        .cfg_rows(reg_rows), .cfg_cols(reg_cols), .cfg_grp16(reg_grp16), .cfg_smooth(reg_smooth),
        .cfg_groups(reg_groups), .cfg_tones(reg_tones)
    );

    sync_2ff #(.RESET_VALUE(1)) u_start_sync (.clk(clk), .rst(rst), .d(start_request), .q(start_request_sync));
    sync_2ff #(.RESET_VALUE(1)) u_busy_sync (.clk(reg_clk), .rst(reg_rst), .d(core_busy), .q(core_busy_sync));
    sync_2ff #(.RESET_VALUE(1)) u_core_reset_sync (.clk(reg_clk), .rst(reg_rst), .d(port_rst), .q(core_reset_sync));

    smi_core_ctrl u_ctrl (
        .clk(clk), .rst(rst), .start_request(start_request_sync), .done(done), .written_count(written_count),
        .reg_rows(reg_rows), .reg_cols(reg_cols), .reg_grp16(reg_grp16), .reg_smooth(reg_smooth),
        .reg_groups(reg_groups), .reg_tones(reg_tones),
        .cfg_rows(cfg_rows), .cfg_cols(cfg_cols), .cfg_grp16(cfg_grp16), .cfg_smooth(cfg_smooth),
        .cfg_groups(cfg_groups), .cfg_tones(cfg_tones),
        .start(start), .active(active), .busy(core_busy)
    );

    integer errors = 0;
    integer starts_taken = 0;
    integer report_length = 40;
    integer report_count = 0;
    reg running = 1'b0;
    reg [31:0] read_value;
    reg [31:0] expected_cfg;
    integer k;
    integer phase;
    integer starts_before_reset;
    integer copies_started = 0;

    // Core stand-in: a start runs a report of report_length cycles and then
    // pulses done. The last group is written write_lag cycles after done, or
    // before it when write_lag is negative.
    integer write_lag = 0;
    reg start_seen_last = 1'b0;
    integer done_cycle = -1;
    integer finish_cycle = -1;
    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            done <= 1'b0;
            written_count <= 9'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                starts_taken = starts_taken + 1;
                running <= 1'b1;
                report_count <= 0;
                written_count <= 9'd0;
                expected_cfg = {cfg_tones, cfg_groups, cfg_smooth, cfg_grp16, cfg_cols, cfg_rows};
                if (!active)
                    fail("start without active");
            end else if (running) begin
                report_count <= report_count + 1;
                if (report_count == report_length) begin
                    done <= 1'b1;
                    done_cycle = report_count;
                end
                if (report_count == report_length + write_lag) begin
                    written_count <= cfg_groups;
                    finish_cycle = report_count;
                end
                if (report_count > report_length && report_count > report_length + write_lag)
                    running <= 1'b0;
                if (report_count > report_length + 1 && report_count > report_length + write_lag + 1 && active)
                    fail("active after done and the last write");
            end
            if (start && start_seen_last)
                fail("start longer than one cycle");
            start_seen_last <= start;
        end
    end

    // A report must not end before both done and the last group write
    always @(negedge active) begin
        if (!rst && running && (report_count <= report_length || report_count <= report_length + write_lag))
            fail("active fell early");
    end

    // Port rules checked on every register edge
    always @(posedge reg_clk) begin
        #0.01;
        if (reg_rst && reg_ack) begin
            $display("FAIL reg_ack during register reset");
            errors = errors + 1;
        end
        if (!reg_ack && reg_rdata !== 32'd0) begin
            $display("FAIL reg_rdata %h without ack", reg_rdata);
            errors = errors + 1;
        end
    end

    // Acknowledge is low from the third register edge after the reset falls
    always @(negedge reg_rst_n) begin
        repeat (3) @(posedge reg_clk);
        #0.01;
        if (reg_ack) begin
            $display("FAIL reg_ack survives the reset edge");
            errors = errors + 1;
        end
    end

    task fail;
        input [8*48-1:0] what;
        begin
            $display("FAIL %0s at %0t", what, $time);
            errors = errors + 1;
        end
    endtask

    task check;
        input [255:0] what;
        input [31:0] got;
        input [31:0] want;
        begin
            if (got !== want) begin
                $display("FAIL %0s: got %h want %h", what, got, want);
                errors = errors + 1;
            end
        end
    endtask

    // One transfer; the request is dropped after the completing edge
    // unless keep is set
    task transfer;
        input write;
        input [7:0] addr;
        input [31:0] data;
        input keep;
        output [31:0] result;
        integer wait_cycles;
        reg reset_seen;
        begin
            reg_write = write;
            reg_addr = addr;
            reg_wdata = data;
            reg_req = 1'b1;
            @(posedge reg_clk);
            #0.5;
            wait_cycles = 0;
            reset_seen = reg_rst;
            while (!reg_ack && wait_cycles < 10) begin
                @(posedge reg_clk);
                #0.5;
                wait_cycles = wait_cycles + 1;
                reset_seen = reset_seen | reg_rst;
            end
            if (wait_cycles != 0 && !reset_seen) begin
                $display("FAIL ack came %0d cycles late", wait_cycles);
                errors = errors + 1;
            end
            result = reg_rdata;
            @(posedge reg_clk);
            #0.5;
            if (reg_ack) begin
                $display("FAIL ack longer than one cycle");
                errors = errors + 1;
            end
            if (!keep)
                reg_req = 1'b0;
        end
    endtask

    task write_reg;
        input [7:0] addr;
        input [31:0] data;
        reg [31:0] unused;
        begin
            transfer(1'b1, addr, data, 1'b0, unused);
            check("write data zero", unused, 32'd0);
        end
    endtask

    task read_reg;
        input [7:0] addr;
        output [31:0] data;
        begin
            transfer(1'b0, addr, 32'd0, 1'b0, data);
        end
    endtask

    task expect_reg;
        input [7:0] addr;
        input [31:0] want;
        reg [31:0] got;
        begin
            read_reg(addr, got);
            if (got !== want) begin
                $display("FAIL read %h: got %h want %h", addr, got, want);
                errors = errors + 1;
            end
        end
    endtask

    task wait_idle;
        integer polls;
        begin
            polls = 0;
            read_reg(8'h18, read_value);
            while (read_value[1:0] != 2'b00 && polls < 200) begin
                read_reg(8'h18, read_value);
                polls = polls + 1;
            end
            if (read_value[1:0] != 2'b00) begin
                $display("FAIL block never idle, STATUS %h", read_value);
                errors = errors + 1;
            end
        end
    endtask

    task core_reset;
        input integer low_ns;
        begin
            rst_n = 1'b0;
            #(low_ns);
            rst_n = 1'b1;
        end
    endtask

    task register_reset;
        input integer low_ns;
        begin
            reg_rst_n = 1'b0;
            #(low_ns);
            reg_rst_n = 1'b1;
        end
    endtask

    task configure;
        input [3:0] rows;
        input [2:0] cols;
        input grp16;
        input smooth;
        input [8:0] groups;
        input [12:0] tones;
        begin
            write_reg(8'h04, {21'd0, cols, 4'd0, rows});
            write_reg(8'h08, {30'd0, smooth, grp16});
            write_reg(8'h0C, {23'd0, groups});
            write_reg(8'h10, {19'd0, tones});
        end
    endtask

    // Runs one report and compares the copy the core took
    task run_clamp;
        input [3:0] rows;
        input [2:0] cols;
        input grp16;
        input [8:0] groups;
        input [12:0] tones;
        input [3:0] want_rows;
        input [2:0] want_cols;
        input [8:0] want_groups;
        input [12:0] want_tones;
        integer starts_before;
        begin
            wait_idle;
            configure(rows, cols, grp16, 1'b1, groups, tones);
            starts_before = starts_taken;
            write_reg(8'h14, 32'd1);
            wait_idle;
            check("clamp start count", starts_taken - starts_before, 1);
            check("clamp cfg", expected_cfg, {want_tones, want_groups, 1'b1, grp16, want_cols, want_rows});
        end
    endtask

    initial begin
        #25;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (3) @(posedge reg_clk);
        #0.5;

        // Reset values
        $display("reset values");
        expect_reg(8'h00, 32'h4);
        expect_reg(8'h04, 32'h208);
        expect_reg(8'h08, 32'h0);
        expect_reg(8'h0C, 32'h1);
        expect_reg(8'h10, 32'h1);
        expect_reg(8'h14, 32'h0);
        expect_reg(8'h18, 32'h0);
        expect_reg(8'h1C, 32'h0);
        expect_reg(8'h05, 32'h0);
        expect_reg(8'hFC, 32'h0);

        // Field masks and read back
        $display("read back");
        write_reg(8'h04, 32'hFFFFFFFF);
        write_reg(8'h08, 32'hFFFFFFFF);
        write_reg(8'h0C, 32'hFFFFFFFF);
        write_reg(8'h10, 32'hFFFFFFFF);
        write_reg(8'h00, 32'hFFFFFFFF);
        write_reg(8'h18, 32'hFFFFFFFE);
        write_reg(8'h20, 32'hFFFFFFFF);
        expect_reg(8'h04, 32'h70F);
        expect_reg(8'h08, 32'h3);
        expect_reg(8'h0C, 32'h1FF);
        expect_reg(8'h10, 32'h1FFF);
        expect_reg(8'h00, 32'h4);
        expect_reg(8'h18, 32'h0);
        configure(4'd5, 3'd3, 1'b1, 1'b0, 9'd77, 13'd1000);
        expect_reg(8'h04, 32'h305);
        expect_reg(8'h08, 32'h1);
        expect_reg(8'h0C, 32'd77);
        expect_reg(8'h10, 32'd1000);
        check("no start yet", starts_taken, 0);

        // Requests back to back with reg_req held high
        $display("back to back");
        transfer(1'b1, 8'h0C, 32'd9, 1'b1, read_value);
        transfer(1'b0, 8'h0C, 32'd0, 1'b1, read_value);
        check("back to back read", read_value, 32'd9);
        transfer(1'b1, 8'h10, 32'd33, 1'b1, read_value);
        transfer(1'b0, 8'h10, 32'd0, 1'b0, read_value);
        check("back to back read 2", read_value, 32'd33);

        // Start; writes while pending are ignored, writes while busy are kept
        $display("start and busy");
        configure(4'd8, 3'd2, 1'b0, 1'b1, 9'd20, 13'd70);
        report_length = 400;
        transfer(1'b1, 8'h14, 32'd1, 1'b1, read_value);
        transfer(1'b1, 8'h0C, 32'd5, 1'b1, read_value);
        transfer(1'b0, 8'h18, 32'd0, 1'b0, read_value);
        if (read_value[1:0] == 2'b00)
            fail("STATUS idle right after START");
        expect_reg(8'h0C, 32'd20);
        repeat (6) @(posedge reg_clk);
        #0.5;
        expect_reg(8'h18, 32'h1);
        check("one start", starts_taken, 1);
        check("copied cfg", expected_cfg, {13'd70, 9'd20, 1'b1, 1'b0, 3'd2, 4'd8});
        write_reg(8'h04, 32'h101);
        expect_reg(8'h04, 32'h101);
        write_reg(8'h14, 32'd1);
        expect_reg(8'h18, 32'h5);
        check("core copy kept", expected_cfg, {13'd70, 9'd20, 1'b1, 1'b0, 3'd2, 4'd8});
        wait_idle;
        expect_reg(8'h18, 32'h4);
        check("start ignored while busy", starts_taken, 1);
        write_reg(8'h04, 32'h104);
        expect_reg(8'h04, 32'h104);
        repeat (10) @(posedge reg_clk);
        check("no second start", starts_taken, 1);

        // A report shorter than the request is taken once
        $display("short report");
        report_length = 1;
        write_reg(8'h14, 32'd1);
        wait_idle;
        expect_reg(8'h18, 32'h0);
        repeat (10) @(posedge reg_clk);
        check("short report taken once", starts_taken, 2);

        // The report ends on done and the last group write, whichever is later
        $display("report end");
        report_length = 20;
        write_lag = 30;
        write_reg(8'h14, 32'd1);
        wait_idle;
        write_lag = -10;
        write_reg(8'h14, 32'd1);
        wait_idle;
        write_lag = 0;
        write_reg(8'h14, 32'd1);
        wait_idle;
        check("report end starts", starts_taken, 5);

        // Clamps
        $display("clamps");
        report_length = 3;
        run_clamp(4'd0, 3'd0, 1'b0, 9'd0, 13'd0, 4'd1, 3'd1, 9'd1, 13'd1);
        run_clamp(4'd9, 3'd5, 1'b0, 9'd300, 13'd8000, 4'd8, 3'd4, 9'd128, 13'd512);
        run_clamp(4'd15, 3'd7, 1'b1, 9'd129, 13'd4000, 4'd8, 3'd4, 9'd128, 13'd2048);
        run_clamp(4'd8, 3'd3, 1'b1, 9'd128, 13'd2048, 4'd8, 3'd3, 9'd128, 13'd2048);
        run_clamp(4'd3, 3'd2, 1'b0, 9'd257, 13'd1025, 4'd3, 3'd2, 9'd256, 13'd1024);
        run_clamp(4'd1, 3'd1, 1'b1, 9'd511, 13'd8191, 4'd1, 3'd1, 9'd256, 13'd4096);
        run_clamp(4'd7, 3'd2, 1'b0, 9'd256, 13'd1023, 4'd7, 3'd2, 9'd256, 13'd1023);
        run_clamp(4'd2, 3'd4, 1'b0, 9'd5, 13'd21, 4'd2, 3'd4, 9'd5, 13'd20);

        // Core reset alone during a report
        $display("core reset alone");
        configure(4'd8, 3'd2, 1'b0, 1'b0, 9'd10, 13'd40);
        report_length = 2000;
        write_reg(8'h14, 32'd1);
        repeat (5) @(posedge reg_clk);
        check("report running", active, 1);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #0.1;
        check("active cleared", active, 0);
        #25;
        expect_reg(8'h18, 32'h9);
        rst_n = 1'b1;
        wait_idle;
        expect_reg(8'h18, 32'h0);
        expect_reg(8'h0C, 32'd10);
        check("no start from core reset", starts_taken, 14);
        report_length = 5;
        write_reg(8'h14, 32'd1);
        wait_idle;
        check("start after core reset", starts_taken, 15);

        // Register reset alone during a report
        $display("register reset alone");
        report_length = 3000;
        write_reg(8'h14, 32'd1);
        repeat (5) @(posedge reg_clk);
        #1.7;
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = 8'h0C;
        register_reset(60);
        reg_req = 1'b0;
        wait (reg_rst == 1'b0);
        #0.5;
        read_reg(8'h18, read_value);
        check("busy after register reset", read_value, 32'h9);
        expect_reg(8'h0C, 32'h1);
        expect_reg(8'h04, 32'h208);
        expect_reg(8'h18, 32'h1);
        check("report survives register reset", active, 1);
        check("core cfg kept", expected_cfg[17:9], 9'd10);
        wait_idle;
        check("one start over register reset", starts_taken, 16);

        // Reset in every register cycle of a START transfer and the polling after it
        $display("reset sweep");
        report_length = 30;
        for (phase = 0; phase < 3; phase = phase + 1) begin
            for (k = 0; k < 12; k = k + 1) begin
                wait_idle;
                starts_before_reset = starts_taken;
                fork
                    begin
                        write_reg(8'h14, 32'd1);
                        read_reg(8'h18, expected_cfg);
                        read_reg(8'h18, expected_cfg);
                        read_reg(8'h18, expected_cfg);
                    end
                    begin
                        repeat (k) @(posedge reg_clk);
                        #(1.3 + 2.9 * phase);
                        if (phase == 0)
                            core_reset(42);
                        else if (phase == 1)
                            register_reset(60);
                        else begin
                            fork
                                core_reset(42);
                                register_reset(60);
                            join
                        end
                    end
                join
                wait_idle;
                if (starts_taken - starts_before_reset > 1) begin
                    $display("FAIL reset sweep %0d %0d: %0d starts", phase, k, starts_taken - starts_before_reset);
                    errors = errors + 1;
                end
                starts_before_reset = starts_taken;
                write_reg(8'h14, 32'd1);
                wait_idle;
                if (starts_taken - starts_before_reset != 1) begin
                    $display("FAIL start after reset sweep %0d %0d", phase, k);
                    errors = errors + 1;
                end
            end
        end

        // A START lost to a core reset is marked dropped
        $display("dropped start");
        report_length = 5;
        for (k = 0; k < 4; k = k + 1) begin
            wait_idle;
            starts_before_reset = starts_taken;
            @(posedge reg_clk);
            #(0.5 + 2.5 * k);
            rst_n = 1'b0;
            write_reg(8'h14, 32'd1);
            #42;
            rst_n = 1'b1;
            wait_idle;
            expect_reg(8'h18, 32'h4);
            check("no start from a dropped START", starts_taken - starts_before_reset, 0);
            write_reg(8'h14, 32'd1);
            wait_idle;
            expect_reg(8'h18, 32'h0);
            check("start after a dropped START", starts_taken - starts_before_reset, 1);
        end

        // Register reset while the core copies the configuration, with a
        // slow core clock so that the copy can follow the reset. The START
        // completes on the third register edge after the reset falls, the
        // last one before the register block is reset.
        $display("register reset during the copy");
        report_length = 5;
        for (k = 0; k < 24; k = k + 1) begin
            clk_half = 1.0 + 0.5 * (k % 3);
            wait_idle;
            configure(4'd3, 3'd1, 1'b0, 1'b0, 9'd7, 13'd9);
            starts_before_reset = starts_taken;
            fork
                register_reset(60);
                begin
                    #(9.6 + 1.3 * (k / 3));
                    write_reg(8'h14, 32'd1);
                end
            join
            wait_idle;
            if (starts_taken != starts_before_reset) begin
                check("copy after a register reset", expected_cfg, {13'd9, 9'd7, 1'b0, 1'b0, 3'd1, 4'd3});
                copies_started = copies_started + 1;
            end

        end
        clk_half = 0.4705;
        $display("  %0d of 24 started with the configuration before the reset", copies_started);

        // Access on the first cycle after each reset
        $display("first cycle after reset");
        register_reset(60);
        wait (reg_rst == 1'b0);
        #0.5;
        transfer(1'b0, 8'h18, 32'd0, 1'b0, read_value);
        check("busy in the first cycles", read_value, 32'h9);
        register_reset(60);
        wait (reg_rst == 1'b0);
        #0.5;
        write_reg(8'h0C, 32'd42);
        expect_reg(8'h0C, 32'd42);
        register_reset(60);
        wait (reg_rst == 1'b0);
        #0.5;
        expect_reg(8'h00, 32'h4);
        write_reg(8'h0C, 32'd42);
        expect_reg(8'h0C, 32'd42);
        rst_n = 1'b0;
        #42;
        rst_n = 1'b1;
        wait (rst == 1'b0);
        write_reg(8'h14, 32'd1);
        wait_idle;

        if (errors == 0)
            $display("PASS control_tb");
        else
            $display("FAIL control_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL control_tb: watchdog");
        $finish;
    end

endmodule
