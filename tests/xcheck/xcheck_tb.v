// Four-state check of the top level after reset, then one short report
`timescale 1ns / 1ps

module xcheck_tb;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'bx;
    reg reg_rst_n = 1'bx;
    reg grp_valid = 1'bx;
    reg [127:0] grp_data = {128{1'bx}};
    reg tone_ready = 1'bx;
    reg reg_req = 1'bx;
    reg reg_write = 1'bx;
    reg [7:0] reg_addr = {8{1'bx}};
    reg [31:0] reg_wdata = {32{1'bx}};
    reg scan_en = 1'b0;
    reg [15:0] scan_in = {16{1'bx}};

    wire grp_ready;
    wire tone_valid;
    wire [127:0] tone_data;
    wire tone_last;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [15:0] scan_out;

    alassio_smi dut (
        .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
        .grp_valid(grp_valid), .grp_ready(grp_ready), .grp_data(grp_data),
        .tone_valid(tone_valid), .tone_ready(tone_ready), .tone_data(tone_data), .tone_last(tone_last),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    always #0.4705 clk = ~clk;
    initial begin
        #3.3;
        forever #5 reg_clk = ~reg_clk;
    end

    integer errors = 0;
    integer checking = 0;
    integer beats_out = 0;
    integer beat;
    integer cycles;
    reg [31:0] config_words [0:5];
    reg [127:0] input_beats [0:63];
    reg [8*32-1:0] case_name;
    reg [8*64-1:0] path;
    integer in_total;
    integer out_total;
    reg [31:0] read_value;

    task flag;
        input [8*48-1:0] what;
        begin
            if (errors < 20)
                $display("XCHECK unknown %0s at %0t ps", what, $time);
            errors = errors + 1;
        end
    endtask

    // Control outputs on every core edge
    always @(posedge clk) begin
        if (checking) begin
            if (^grp_ready === 1'bx)
                flag("grp_ready");
            if (^tone_valid === 1'bx)
                flag("tone_valid");
            if (^tone_last === 1'bx)
                flag("tone_last");
            if (tone_valid === 1'b1 && ^tone_data === 1'bx)
                flag("tone_data while tone_valid");
            if (tone_valid === 1'b1 && tone_ready === 1'b1)
                beats_out = beats_out + 1;
        end
    end

    // Register port on every register edge
    always @(posedge reg_clk) begin
        if (checking) begin
            if (^reg_ack === 1'bx)
                flag("reg_ack");
            if (^reg_rdata === 1'bx)
                flag("reg_rdata");
        end
    end

    task register_access;
        input write;
        input [7:0] addr;
        input [31:0] data;
        output [31:0] result;
        integer waited;
        begin
            @(posedge reg_clk);
            #1;
            reg_write = write;
            reg_addr = addr;
            reg_wdata = data;
            reg_req = 1'b1;
            waited = 0;
            @(posedge reg_clk);
            #1;
            while (reg_ack !== 1'b1 && waited < 8) begin
                @(posedge reg_clk);
                #1;
                waited = waited + 1;
            end
            result = reg_rdata;
            @(posedge reg_clk);
            #1;
            reg_req = 1'b0;
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "small_3x2";
        $sformat(path, "tests/cases/%0s.cfg.hex", case_name);
        $readmemh(path, config_words);
        in_total = 2 * config_words[1] * config_words[4];
        out_total = 2 * config_words[1] * config_words[5];
        $sformat(path, "tests/cases/%0s.in.hex", case_name);
        $readmemh(path, input_beats, 0, in_total - 1);

        // Both resets from an unknown start, for their minimum length
        #2;
        if (!$test$plusargs("skip_reset")) begin
            rst_n = 1'b0;
            reg_rst_n = 1'b0;
        end
        grp_valid = 1'b0;
        grp_data = 128'd0;
        tone_ready = 1'b1;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = 8'd0;
        reg_wdata = 32'd0;
        scan_in = 16'd0;
        #42;
        rst_n = 1'b1;
        #18;
        reg_rst_n = 1'b1;
        checking = 1;

        // Idle after reset
        repeat (200) @(posedge clk);
        register_access(1'b0, 8'h18, 32'd0, read_value);
        if (^read_value === 1'bx)
            flag("STATUS read");
        register_access(1'b0, 8'h00, 32'd0, read_value);
        if (^read_value === 1'bx)
            flag("CAPABILITY read");
        $display("XCHECK idle after reset: %0d unknowns", errors);

        // One short report
        register_access(1'b1, 8'h04, {21'd0, config_words[1][2:0], 4'd0, config_words[0][3:0]}, read_value);
        register_access(1'b1, 8'h08, {30'd0, config_words[3][0], config_words[2][0]}, read_value);
        register_access(1'b1, 8'h0C, config_words[4], read_value);
        register_access(1'b1, 8'h10, config_words[5], read_value);
        register_access(1'b1, 8'h14, 32'd1, read_value);
        beat = 0;
        cycles = 0;
        while (beat < in_total && cycles < 2000) begin
            @(posedge clk);
            if (grp_valid && grp_ready)
                beat = beat + 1;
            #0.1;
            grp_valid = (beat < in_total);
            grp_data = input_beats[beat];
            cycles = cycles + 1;
        end
        grp_valid = 1'b0;
        cycles = 0;
        while (beats_out < out_total && cycles < 20000) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        register_access(1'b0, 8'h18, 32'd0, read_value);
        repeat (20) @(posedge reg_clk);
        register_access(1'b0, 8'h18, 32'd0, read_value);
        if (^read_value === 1'bx)
            flag("STATUS read after the report");
        $display("XCHECK report: %0d grouped beats in, %0d beats out, STATUS %h", beat, beats_out, read_value);
        if (beats_out != out_total || read_value !== 32'd0) begin
            $display("XCHECK report did not complete");
            errors = errors + 1;
        end

        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d unknown or missing", errors);
        $finish;
    end

    initial begin
        #100000;
        $display("XCHECK FAIL: watchdog");
        $finish;
    end

endmodule
