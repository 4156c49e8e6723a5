// Unit bench for smi_scalar_unit
`timescale 1ns/1ps
module tb_smi_scalar_unit;

    localparam MAX_REDUCTIONS = 4096;
    localparam MAX_SWEEPS = 16;
    localparam MAX_OPS = 8192;
    localparam WORDS = 24;
    localparam QUEUE = 1024;
    localparam BASE_LATENCY = 22;

    reg [71:0] reduction_mem [0:MAX_REDUCTIONS*WORDS-1];
    reg [55:0] write_mem [0:MAX_REDUCTIONS*4-1];
    reg [55:0] sweep_mem [0:MAX_SWEEPS*128-1];
    reg [31:0] op_mem [0:MAX_OPS-1];
    reg [31:0] sizes [0:3];

    reg clk;
    reg rst;
    reg [2:0] cfg_cols;
    reg red_valid;
    reg [2:0] red_pass;
    reg [5:0] red_tone;
    reg [32:0] red_e [0:3];
    reg [67:0] red_p [0:11];
    reg [31:0] red_l [0:3];
    reg [3:0] red_l_valid;
    reg [5:0] rd_tone;
    reg [1:0] rd_slot;
    wire [127:0] rd_sel = 128'd1 << {rd_tone[5] | rd_slot[1], rd_tone[4:0], rd_slot[0]};
    wire [35:0] rd_k;
    wire sc_done;
    wire sc_busy;

    smi_scalar_unit dut (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .cfg_cols       (cfg_cols),
        .red_valid      (red_valid),
        .red_pass       (red_pass),
        .red_tone       (red_tone),
        .red_e_l0       (red_e[0]),
        .red_e_l1       (red_e[1]),
        .red_e_l2       (red_e[2]),
        .red_e_l3       (red_e[3]),
        .red_p_l0_m0    (red_p[0]),
        .red_p_l0_m1    (red_p[1]),
        .red_p_l0_m2    (red_p[2]),
        .red_p_l1_m0    (red_p[3]),
        .red_p_l1_m1    (red_p[4]),
        .red_p_l1_m2    (red_p[5]),
        .red_p_l2_m0    (red_p[6]),
        .red_p_l2_m1    (red_p[7]),
        .red_p_l2_m2    (red_p[8]),
        .red_p_l3_m0    (red_p[9]),
        .red_p_l3_m1    (red_p[10]),
        .red_p_l3_m2    (red_p[11]),
        .red_l_l0       (red_l[0]),
        .red_l_l1       (red_l[1]),
        .red_l_l2       (red_l[2]),
        .red_l_l3       (red_l[3]),
        .red_l_valid_l0 (red_l_valid[0]),
        .red_l_valid_l1 (red_l_valid[1]),
        .red_l_valid_l2 (red_l_valid[2]),
        .red_l_valid_l3 (red_l_valid[3]),
        .rd_sel         (rd_sel),
        .rd_k           (rd_k),
        .sc_done        (sc_done),
        .sc_busy        (sc_busy)
    );

    always #0.5 clk = ~clk;

    integer cycle;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // A unit that never goes idle would hang the bench.
    localparam TIMEOUT = 200000;

    always @(posedge clk) begin
        if (cycle == TIMEOUT) begin
            $display("FAIL tb_smi_scalar_unit: timeout after %0d cycles", TIMEOUT);
            $finish;
        end
    end

    // read-back queue, filled by done pulses and sweeps
    reg [5:0]  queue_tone [0:QUEUE-1];
    reg [1:0]  queue_slot [0:QUEUE-1];
    reg [35:0] queue_value [0:QUEUE-1];
    integer queue_head;
    integer queue_tail;

    integer errors;
    integer issued;
    integer done_count;
    integer entries_checked;
    integer latency_min;
    integer latency_max;
    integer issue_cycle [0:MAX_REDUCTIONS+16-1];
    integer issue_count [0:MAX_REDUCTIONS+16-1];
    integer issue_record [0:MAX_REDUCTIONS+16-1];

    reg        check_pending;
    reg [35:0] check_value;
    reg [5:0]  check_tone;
    reg [1:0]  check_slot;
    integer    latency;
    integer    entry;

    // Monitor at the falling edge: rd_k and sc_done are stable there.
    always @(negedge clk) begin
        if (!rst) begin
            if (check_pending) begin
                entries_checked = entries_checked + 1;
                if (rd_k !== check_value) begin
                    errors = errors + 1;
                    if (errors < 20) begin
                        $display("ERROR cycle %0d: tone %0d slot %0d read %h, expected %h", cycle, check_tone, check_slot, rd_k, check_value);
                    end
                end
            end

            if (sc_done === 1'b1) begin
                if (done_count >= issued) begin
                    errors = errors + 1;
                    $display("ERROR cycle %0d: sc_done without a reduction in flight", cycle);
                end else begin
                    latency = cycle - issue_cycle[done_count];
                    if (latency != BASE_LATENCY + 2 * (issue_count[done_count] - 1)) begin
                        errors = errors + 1;
                        $display("ERROR reduction %0d: done after %0d cycles, expected %0d", done_count, latency, BASE_LATENCY + 2 * (issue_count[done_count] - 1));
                    end
                    if (latency < latency_min) begin
                        latency_min = latency;
                    end
                    if (latency > latency_max) begin
                        latency_max = latency;
                    end
                    for (entry = 0; entry < issue_count[done_count]; entry = entry + 1) begin
                        queue_tone[queue_tail % QUEUE] = write_mem[issue_record[done_count] * 4 + entry][45:40];
                        queue_slot[queue_tail % QUEUE] = write_mem[issue_record[done_count] * 4 + entry][37:36];
                        queue_value[queue_tail % QUEUE] = write_mem[issue_record[done_count] * 4 + entry][35:0];
                        queue_tail = queue_tail + 1;
                    end
                    done_count = done_count + 1;
                end
            end else if (sc_done !== 1'b0) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: sc_done is %b", cycle, sc_done);
            end

            if (sc_busy !== 1'b0 && sc_busy !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: sc_busy is %b", cycle, sc_busy);
            end

            if (queue_head != queue_tail) begin
                rd_tone = queue_tone[queue_head % QUEUE];
                rd_slot = queue_slot[queue_head % QUEUE];
                check_tone = rd_tone;
                check_slot = rd_slot;
                check_value = queue_value[queue_head % QUEUE];
                check_pending = 1'b1;
                queue_head = queue_head + 1;
            end else begin
                rd_tone = $random;
                rd_slot = $random;
                check_pending = 1'b0;
            end
        end
    end

    // Lane outputs carry stale or random values outside red_valid cycles.
    task scramble;
        integer lane;
        begin
            red_pass = $random;
            red_tone = $random;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                red_e[lane] = {$random, $random};
                red_l[lane] = $random;
            end
            for (lane = 0; lane < 12; lane = lane + 1) begin
                red_p[lane] = {$random, $random, $random};
            end
            red_l_valid = $random;
        end
    endtask

    task wait_idle;
        begin
            while (sc_busy !== 1'b0 || queue_head != queue_tail || check_pending) begin
                @(posedge clk);
                #0.2;
            end
        end
    endtask

    reg [71:0] control;
    integer base;
    integer last_issue;
    integer lane;

    // One red_valid cycle for a reduction record, no earlier than its gap allows
    task issue_reduction;
        input integer record;
        begin
            base = record * WORDS;
            control = reduction_mem[base];
            while (cycle - last_issue < control[19:12]) begin
                @(posedge clk);
                #0.2;
            end

            red_valid = 1'b1;
            red_pass = control[10:8];
            red_tone = control[5:0];
            for (lane = 0; lane < 4; lane = lane + 1) begin
                red_e[lane] = reduction_mem[base + 1 + lane][32:0];
                red_l[lane] = reduction_mem[base + 17 + lane][31:0];
            end
            for (lane = 0; lane < 12; lane = lane + 1) begin
                red_p[lane] = reduction_mem[base + 5 + lane][67:0];
            end
            red_l_valid = reduction_mem[base + 21][3:0];
            issue_cycle[issued] = cycle;
            issue_count[issued] = reduction_mem[base + 22];
            issue_record[issued] = record;
            issued = issued + 1;
            last_issue = cycle;

            @(posedge clk);
            #0.2;
            red_valid = 1'b0;
            scramble;
        end
    endtask

    reg [31:0] op;
    integer record;
    integer delay;
    integer op_index;
    integer entry_index;
    integer sweeps_done;
    integer sweep_entries;

    initial begin
        $readmemh("sizes.hex", sizes);
        $readmemh("reductions.hex", reduction_mem, 0, sizes[0] * WORDS - 1);
        $readmemh("writes.hex", write_mem, 0, sizes[0] * 4 - 1);
        $readmemh("sweeps.hex", sweep_mem, 0, sizes[1] * 128 - 1);
        $readmemh("ops.hex", op_mem, 0, sizes[2] - 1);

        clk = 1'b0;
        cycle = 0;
        rst = 1'b1;
        cfg_cols = 3'd1;
        red_valid = 1'b0;
        rd_tone = 6'd0;
        rd_slot = 2'd0;
        queue_head = 0;
        queue_tail = 0;
        errors = 0;
        issued = 0;
        done_count = 0;
        entries_checked = 0;
        latency_min = 1000;
        latency_max = 0;
        check_pending = 1'b0;
        last_issue = -1000;
        sweeps_done = 0;
        sweep_entries = 0;
        scramble;

        repeat (4) @(posedge clk);
        #0.2;
        rst = 1'b0;

        // control outputs leave reset known and low
        @(posedge clk);
        #0.2;
        if (sc_busy !== 1'b0 || sc_done !== 1'b0) begin
            errors = errors + 1;
            $display("ERROR after reset: sc_busy %b sc_done %b", sc_busy, sc_done);
        end

        op_index = 0;
        op = op_mem[0];
        while (op[31:28] != 4'hF) begin
            if (op[31:28] == 4'h1) begin
                record = op[27:0];
                control = reduction_mem[record * WORDS];
                if (control[20]) begin
                    wait_idle;
                    cfg_cols = control[26:24];
                end
                issue_reduction(record);
            end else begin
                // full table read-back, when idle
                wait_idle;
                base = op[27:0] * 128;
                for (entry_index = 0; entry_index < 128; entry_index = entry_index + 1) begin
                    if (sweep_mem[base + entry_index][48]) begin
                        queue_tone[queue_tail % QUEUE] = sweep_mem[base + entry_index][45:40];
                        queue_slot[queue_tail % QUEUE] = sweep_mem[base + entry_index][37:36];
                        queue_value[queue_tail % QUEUE] = sweep_mem[base + entry_index][35:0];
                        queue_tail = queue_tail + 1;
                        sweep_entries = sweep_entries + 1;
                    end
                end
                wait_idle;
                sweeps_done = sweeps_done + 1;
            end
            op_index = op_index + 1;
            op = op_mem[op_index];
        end

        // Reset with three reductions in flight, at every stage of the pipeline: no
        // done may follow the reset, and the next reduction must complete.
        for (delay = 1; delay < 32; delay = delay + 1) begin
            wait_idle;
            issue_reduction(record);
            issue_reduction(record);
            issue_reduction(record);
            repeat (delay) @(posedge clk);
            #0.2;
            rst = 1'b1;
            @(posedge clk);
            #0.2;
            rst = 1'b0;
            done_count = issued;
            queue_head = queue_tail;
            check_pending = 1'b0;
            if (sc_busy !== 1'b0) begin
                errors = errors + 1;
                $display("ERROR after reset in flight: sc_busy %b", sc_busy);
            end
            repeat (40) @(posedge clk);
            #0.2;
        end
        issue_reduction(record);
        wait_idle;
        repeat (4) @(posedge clk);

        if (done_count != issued) begin
            errors = errors + 1;
            $display("ERROR %0d reductions issued, %0d done", issued, done_count);
        end
        $display("reductions %0d, done %0d, entries read %0d (sweeps %0d with %0d entries), latency %0d to %0d cycles",
                 issued, done_count, entries_checked, sweeps_done, sweep_entries, latency_min, latency_max);
        if (errors == 0) begin
            $display("PASS tb_smi_scalar_unit");
        end else begin
            $display("FAIL tb_smi_scalar_unit: %0d errors", errors);
        end
        $finish;
    end

endmodule
