// Unit bench for smi_tone_engine with a behavioural grouped store
module tb_smi_tone_engine;

    localparam MAX_BEATS = 8192;
    localparam TIMEOUT = 400000;

    reg clk;
    reg port_rst;
    reg rst;
    reg active;
    reg start;
    reg tone_ready;
    reg [8:0] aligned_count;
    reg grant_ok;
    reg [511:0] fill_rdata;

    reg [3:0]  cfg_rows;
    reg [2:0]  cfg_cols;
    reg        cfg_grp16;
    reg        cfg_smooth;
    reg [8:0]  cfg_groups;
    reg [12:0] cfg_tones;

    wire stall;
    wire fill_req;
    wire [7:0] fill_addr;
    wire fill_gnt = fill_req & grant_ok & ~stall;
    wire tone_valid;
    wire [127:0] tone_data;
    wire tone_last;
    wire done;

    smi_tone_engine dut (
        .clk           (clk),
        .rst           (rst),
        .port_rst      (port_rst),
        .scan_en       (1'b0),
        .active        (active),
        .stall         (stall),
        .cfg_rows      (cfg_rows),
        .cfg_cols      (cfg_cols),
        .cfg_grp16     (cfg_grp16),
        .cfg_smooth    (cfg_smooth),
        .cfg_groups    (cfg_groups),
        .cfg_tones     (cfg_tones),
        .start         (start),
        .aligned_count (aligned_count),
        .fill_req      (fill_req),
        .fill_addr     (fill_addr),
        .fill_gnt      (fill_gnt),
        .fill_rdata    (fill_rdata),
        .tone_valid    (tone_valid),
        .tone_data     (tone_data),
        .tone_last     (tone_last),
        .tone_ready    (tone_ready),
        .done          (done)
    );

    always #1 clk = ~clk;

    // Case files, read from the working folder
    reg [31:0]   fields [0:5];
    reg [511:0]  store [0:255];
    reg [127:0]  expected [0:MAX_BEATS-1];

    integer seed;
    integer first_seed;
    integer ready_percent;
    integer grant_percent;
    integer ramp;
    integer reports;
    integer beats;
    integer batch_beats;
    integer batch_tones;

    // Grouped store, with data in the cycle after a grant held through stalls
    always @(posedge clk) begin
        if (fill_gnt)
            fill_rdata <= store[fill_addr];
        else if (!stall)
            fill_rdata <= {512{1'bx}};
    end

    // Random grants and ready, with occasional long drops of ready
    integer ready_hold;

    always @(posedge clk) begin
        grant_ok <= ($unsigned($random(seed)) % 100) < grant_percent;
        if (ready_hold > 0) begin
            ready_hold <= ready_hold - 1;
            tone_ready <= 1'b0;
        end else if (ready_percent < 100 && ($unsigned($random(seed)) % 400) == 0) begin
            ready_hold <= $unsigned($random(seed)) % 40;
            tone_ready <= 1'b0;
        end else begin
            tone_ready <= ($unsigned($random(seed)) % 100) < ready_percent;
        end
    end

    // Cycle count
    integer cycle;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Aligner progress, all groups at once after a delay or one group every ramp cycles
    integer report_cycle;

    always @(posedge clk) begin
        if (!active) begin
            aligned_count <= 9'd0;
            report_cycle <= 0;
        end else begin
            report_cycle <= report_cycle + 1;
            if (ramp == 0) begin
                if (report_cycle == 40)
                    aligned_count <= cfg_groups;
            end else if (report_cycle % ramp == ramp - 1 && aligned_count < cfg_groups) begin
                aligned_count <= aligned_count + 9'd1;
            end
        end
    end

    // The rest of the engine is reset one cycle after the port flag, as at the top
    always @(posedge clk) begin
        rst <= port_rst;
    end

    // Start held through stalled cycles, busy until done
    reg launch;

    always @(posedge clk) begin
        if (rst) begin
            start <= 1'b0;
            active <= 1'b0;
        end else if (launch && !active) begin
            start <= 1'b1;
            active <= 1'b1;
        end else begin
            start <= start & stall;
            if (done)
                active <= 1'b0;
        end
    end

    // Output checks
    integer errors;
    integer beat;
    integer done_count;
    integer batch_first [0:255];
    reg         held_valid;
    reg [127:0] held_data;
    reg         held_last;

    always @(posedge clk) begin
        if (!rst) begin
            if (held_valid && (tone_valid !== 1'b1 || tone_data !== held_data || tone_last !== held_last)) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL cycle %0d: refused beat changed before it was taken", cycle);
            end
            held_valid = tone_valid & ~tone_ready;
            held_data = tone_data;
            held_last = tone_last;

            if (tone_valid && tone_ready) begin
                if (beat % batch_beats == 0)
                    batch_first[beat / batch_beats] = cycle;
                if (beat >= beats) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("FAIL cycle %0d: extra beat %0d", cycle, beat);
                end else if (tone_data !== expected[beat] || tone_last !== (beat == beats - 1)) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("FAIL cycle %0d: beat %0d (tone %0d) got %h last %b want %h", cycle, beat,
                                 beat / (2 * cfg_cols), tone_data, tone_last, expected[beat]);
                end
                beat = beat + 1;
            end

            if (done) begin
                done_count = done_count + 1;
                if (beat != beats) begin
                    errors = errors + 1;
                    $display("FAIL cycle %0d: done after %0d of %0d beats", cycle, beat, beats);
                end
            end

            // One access a cycle on each expanded-store bank
            if ((dut.sequencer.write0 && dut.sequencer.read0) || (dut.sequencer.write1 && dut.sequencer.read1)) begin
                errors = errors + 1;
                $display("FAIL cycle %0d: read and write on one expanded-store bank", cycle);
            end
        end
    end

    // No transfer in reset, and known control outputs after it
    always @(posedge clk) begin
        if (rst && tone_valid !== 1'b0) begin
            errors = errors + 1;
            $display("FAIL cycle %0d: tone_valid high in reset", cycle);
        end
    end

    task check_known;
        begin
            if (^{stall, tone_valid, tone_last, done, fill_req} === 1'bx) begin
                errors = errors + 1;
                $display("FAIL cycle %0d: control output unknown after reset", cycle);
            end
        end
    endtask

    // Report sequence
    integer report;
    integer wait_cycles;
    integer abort;
    integer batches;
    real cycles_per_tone;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = 100;
        if (!$value$plusargs("grant=%d", grant_percent))
            grant_percent = 70;
        if (!$value$plusargs("ramp=%d", ramp))
            ramp = 0;
        if (!$value$plusargs("reports=%d", reports))
            reports = 2;
        if (!$value$plusargs("abort=%d", abort))
            abort = 0;

        $readmemh("cfg.hex", fields);
        $readmemh("store.hex", store);

        cfg_rows = fields[0];
        cfg_cols = fields[1];
        cfg_grp16 = fields[2];
        cfg_smooth = fields[3];
        cfg_groups = fields[4];
        cfg_tones = fields[5];
        beats = cfg_tones * 2 * cfg_cols;
        batch_tones = (cfg_cols > 2) ? 32 : 64;
        batch_beats = batch_tones * 2 * cfg_cols;
        batches = (cfg_tones + batch_tones - 1) / batch_tones;
        $readmemh("out.hex", expected, 0, beats - 1);
        first_seed = seed;

        clk = 0;
        cycle = 0;
        errors = 0;
        ready_hold = 0;
        launch = 0;
        tone_ready = 0;
        grant_ok = 0;
        held_valid = 0;
        port_rst = 1;
        repeat (6) @(posedge clk);
        port_rst <= 0;
        check_known;
        repeat (3) @(posedge clk);

        // Reset in mid-report, then run the reports from a fresh start
        if (abort > 0) begin
            beat = 0;
            launch <= 1;
            @(posedge clk);
            launch <= 0;
            repeat (abort) @(posedge clk);
            port_rst <= 1;
            repeat (8) @(posedge clk);
            port_rst <= 0;
            check_known;
            repeat (3) @(posedge clk);
        end

        for (report = 0; report < reports; report = report + 1) begin
            beat = 0;
            done_count = 0;
            launch <= 1;
            @(posedge clk);
            launch <= 0;
            wait_cycles = 0;
            while (done_count == 0 && wait_cycles < TIMEOUT) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (done_count == 0) begin
                errors = errors + 1;
                $display("FAIL report %0d: no done after %0d cycles, %0d of %0d beats", report, TIMEOUT, beat, beats);
            end
            repeat (30) @(posedge clk);
            if (done_count != 1 || beat != beats) begin
                errors = errors + 1;
                $display("FAIL report %0d: %0d done pulses, %0d of %0d beats", report, done_count, beat, beats);
            end
            if (report == 0 && ready_percent == 100 && batches >= 3 && cfg_tones % batch_tones == 0) begin
                cycles_per_tone = (batch_first[batches - 1] - batch_first[1]) * 1.0 / ((batches - 2) * batch_tones);
                $display("FIGURE cycles_per_tone %0.3f", cycles_per_tone);
            end
        end

        if (errors == 0)
            $display("PASS %0d reports of %0d beats, ready %0d%%, grant %0d%%, ramp %0d, abort %0d, seed %0d",
                     reports, beats, ready_percent, grant_percent, ramp, abort, first_seed);
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

endmodule
