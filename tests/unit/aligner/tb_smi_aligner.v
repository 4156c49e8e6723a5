// Unit bench for smi_aligner against a behavioural grouped store
`timescale 1ns/1ps
module tb_smi_aligner;

`include "aligner_sizes.vh"

    localparam TIMEOUT = 400000;

    reg [31:0] case_table [0:CASES*6-1];
    reg [31:0] input_elements [0:ELEMENTS-1];
    reg [31:0] expected_elements [0:ELEMENTS-1];

    reg clk;
    reg rst;
    reg stall;
    reg active;
    reg start;
    reg [2:0] cfg_cols;
    reg [8:0] cfg_groups;
    reg [8:0] written_count;

    wire [8:0]   aligned_count;
    wire         aln_req;
    wire         aln_we;
    wire         aln_pair;
    wire [7:0]   aln_addr;
    wire [255:0] aln_wdata;
    wire [255:0] aln_rdata;

    smi_aligner dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .stall         (stall),
        .active        (active),
        .cfg_cols      (cfg_cols),
        .cfg_groups    (cfg_groups),
        .start         (start),
        .written_count (written_count),
        .aligned_count (aligned_count),
        .aln_req       (aln_req),
        .aln_we        (aln_we),
        .aln_pair      (aln_pair),
        .aln_addr      (aln_addr),
        .aln_wdata     (aln_wdata),
        .aln_rdata     (aln_rdata)
    );

    always #0.5 clk = ~clk;

    // Grouped store: macro k, address a at index 256k + a. Read data is
    // valid from the cycle after the read until the first unstalled edge,
    // as the wrapper's hold register gives it, and unknown otherwise.
    reg [127:0] store [0:1023];
    reg [255:0] read_word;
    reg         read_valid;

    assign aln_rdata = read_valid ? read_word : {256{1'bx}};

    always @(posedge clk) begin
        if (aln_req & ~stall & aln_we) begin
            store[{1'b0, aln_pair, 1'b0, aln_addr}] <= aln_wdata[127:0];
            store[{1'b0, aln_pair, 1'b1, aln_addr}] <= aln_wdata[255:128];
        end
        if (aln_req & ~stall & ~aln_we) begin
            read_word <= {store[{1'b0, aln_pair, 1'b1, aln_addr}], store[{1'b0, aln_pair, 1'b0, aln_addr}]};
            read_valid <= 1'b1;
        end else if (~stall) begin
            read_valid <= 1'b0;
        end
    end

    // Case state
    integer errors;
    integer checks;
    integer case_index;
    integer base;
    integer stall_percent;
    integer writer_gap;
    integer next_group;
    integer gap_count;
    integer cycle;
    integer edges;
    integer g;
    integer c;
    integer r;
    integer n;

    function integer element_index;
        input integer group_index;
        input integer column;
        input integer row;
        begin
            element_index = base + (group_index * cfg_cols + column) * 8 + row;
        end
    endfunction

    function integer store_index;
        input integer group_index;
        input integer column;
        input integer row;
        integer address;
        integer macro;
        begin
            address = (cfg_cols > 2) ? 2 * group_index + column / 2 : group_index;
            macro = 2 * (column % 2) + row / 4;
            store_index = 256 * macro + address;
        end
    endfunction

    function [31:0] stored_element;
        input integer group_index;
        input integer column;
        input integer row;
        reg [127:0] word;
        begin
            word = store[store_index(group_index, column, row)];
            stored_element = word[32 * (row % 4) +: 32];
        end
    endfunction

    task write_group;
        input integer group_index;
        reg [127:0] word;
        integer k;
        begin
            for (c = 0; c < cfg_cols; c = c + 1) begin
                for (k = 0; k < 2; k = k + 1) begin
                    for (r = 0; r < 4; r = r + 1)
                        word[32*r +: 32] = input_elements[element_index(group_index, c, 4*k + r)];
                    store[store_index(group_index, c, 4*k)] = word;
                end
            end
        end
    endtask

    task check_group;
        input integer group_index;
        integer bad;
        begin
            bad = 0;
            for (c = 0; c < cfg_cols; c = c + 1)
                for (r = 0; r < 8; r = r + 1)
                    if (stored_element(group_index, c, r) !== expected_elements[element_index(group_index, c, r)])
                        bad = bad + 1;
            checks = checks + 1;
            if (bad) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("FAIL case %0d group %0d: %0d elements differ", case_index, group_index, bad);
            end
        end
    endtask

    // Monitors count the edges on which the aligner clock runs
    integer read_edge [0:3];
    integer read_group [0:3];
    reg     read_seen [0:3];
    reg     outstanding [0:3];
    integer last_aligned;
    integer decoded_group;
    integer decoded_column;
    reg     monitor_on;

    always @(posedge clk) begin
        if (monitor_on) begin
            if ((active & ~stall) | rst | start)
                edges = edges + 1;

            if (rst | start) begin
                for (n = 0; n < 4; n = n + 1) begin
                    read_seen[n] = 1'b0;
                    outstanding[n] = 1'b0;
                end
                last_aligned = 0;
            end

            // A read must never fall on the cycle in which a write-back to
            // the same macro pair is due.
            if (aln_req & ~stall & ~rst & ~aln_we) begin
                for (n = 0; n < 4; n = n + 1)
                    if (outstanding[n] && n % 2 == aln_pair && read_edge[n] + 21 == edges) begin
                        errors = errors + 1;
                        $display("FAIL case %0d: read of pair %0d on the write-back cycle of column %0d",
                                 case_index, aln_pair, n);
                    end
            end

            if (aln_req & ~stall & ~rst) begin
                decoded_group = (cfg_cols > 2) ? aln_addr / 2 : aln_addr;
                decoded_column = (cfg_cols > 2) ? 2 * (aln_addr % 2) + aln_pair : aln_pair;
                if (decoded_column >= cfg_cols) begin
                    errors = errors + 1;
                    $display("FAIL case %0d: access to unused column %0d", case_index, decoded_column);
                end else if (~aln_we) begin
                    if (decoded_group >= written_count) begin
                        errors = errors + 1;
                        $display("FAIL case %0d: group %0d read before it was written", case_index, decoded_group);
                    end
                    if (read_seen[decoded_column] && edges - read_edge[decoded_column] < 22) begin
                        errors = errors + 1;
                        $display("FAIL case %0d: column %0d read again after %0d cycles", case_index,
                                 decoded_column, edges - read_edge[decoded_column]);
                    end
                    read_seen[decoded_column] = 1'b1;
                    outstanding[decoded_column] = 1'b1;
                    read_edge[decoded_column] = edges;
                    read_group[decoded_column] = decoded_group;
                end else begin
                    checks = checks + 1;
                    outstanding[decoded_column] = 1'b0;
                    if (!read_seen[decoded_column] || read_group[decoded_column] != decoded_group ||
                        edges - read_edge[decoded_column] != 21) begin
                        errors = errors + 1;
                        $display("FAIL case %0d: write-back of group %0d column %0d at %0d cycles after its read",
                                 case_index, decoded_group, decoded_column, edges - read_edge[decoded_column]);
                    end
                end
            end

            if (~rst & ~start & aligned_count != last_aligned) begin
                if (aligned_count != last_aligned + 1) begin
                    errors = errors + 1;
                    $display("FAIL case %0d: aligned_count went from %0d to %0d", case_index, last_aligned,
                             aligned_count);
                end
                last_aligned = aligned_count;
            end
        end
    end

    // The store write and the count step share an edge, so the group is
    // checked one cycle after aligned_count moves.
    reg [8:0] aligned_seen;

    always @(posedge clk) begin
        if (monitor_on & ~rst & ~start & aligned_count > aligned_seen & aligned_seen < cfg_groups)
            check_group(aligned_seen);
        aligned_seen <= (rst | start) ? 9'd0 : aligned_count;
    end

    task clear_store;
        begin
            for (n = 0; n < 1024; n = n + 1)
                store[n] = {128{1'bx}};
        end
    endtask

    task pulse_start;
        input start_in_stall;
        begin
            @(negedge clk);
            active = 1'b1;
            stall = start_in_stall;
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
        end
    endtask

    // Run one report until aligned_count reaches the group count, or stop
    // early when stop_at groups are aligned.
    task run_report;
        input integer stop_at;
        begin
            written_count = 9'd0;
            next_group = 0;
            gap_count = 0;
            cycle = 0;
            while (aligned_count < cfg_groups && aligned_count < stop_at && cycle < TIMEOUT) begin
                @(negedge clk);
                cycle = cycle + 1;
                stall = ($unsigned($random) % 100) < stall_percent;
                if (next_group < cfg_groups) begin
                    gap_count = gap_count + 1;
                    if (gap_count >= writer_gap) begin
                        write_group(next_group);
                        next_group = next_group + 1;
                        written_count = next_group;
                        gap_count = 0;
                    end
                end
            end
            if (cycle >= TIMEOUT) begin
                errors = errors + 1;
                $display("FAIL case %0d: timeout with %0d of %0d groups aligned", case_index, aligned_count, cfg_groups);
            end
        end
    endtask

    integer cases_run;
    integer reset_mid;
    integer start_in_stall;

    initial begin
        $readmemh("aligner_cases.hex", case_table);
        $readmemh("aligner_input.hex", input_elements);
        $readmemh("aligner_expect.hex", expected_elements);
        clk = 0;
        errors = 0;
        checks = 0;
        edges = 0;
        monitor_on = 0;
        aligned_seen = 0;
        last_aligned = 0;
        rst = 1;
        stall = 0;
        active = 0;
        start = 0;
        cfg_cols = 3'd1;
        cfg_groups = 9'd1;
        written_count = 0;
        base = 0;
        cases_run = 0;
        read_valid = 0;
        repeat (4) @(negedge clk);
        rst = 0;
        monitor_on = 1;

        for (case_index = 0; case_index < CASES; case_index = case_index + 1) begin
            cfg_cols = case_table[6*case_index];
            cfg_groups = case_table[6*case_index+1];
            stall_percent = case_table[6*case_index+2];
            writer_gap = case_table[6*case_index+3];
            start_in_stall = case_table[6*case_index+4];
            reset_mid = case_table[6*case_index+5];

            if (reset_mid) begin
                clear_store;
                pulse_start(start_in_stall);
                run_report(cfg_groups / 3);
                @(negedge clk);
                rst = 1;
                stall = 1;
                repeat (3) @(negedge clk);
                rst = 0;
                stall = 0;
            end

            clear_store;
            pulse_start(start_in_stall);
            run_report(cfg_groups);

            // let the last check fire, then idle between reports
            @(negedge clk);
            @(negedge clk);
            if (aligned_count !== cfg_groups) begin
                errors = errors + 1;
                $display("FAIL case %0d: aligned_count %0d, expected %0d", case_index, aligned_count, cfg_groups);
            end
            for (g = 0; g < cfg_groups; g = g + 1)
                check_group(g);
            stall = 0;
            active = 0;
            repeat (5) @(negedge clk);
            base = base + cfg_groups * cfg_cols * 8;
            cases_run = cases_run + 1;
        end

        $display("RESULT smi_aligner cases %0d checked %0d errors %0d", cases_run, checks, errors);
        $finish;
    end

endmodule
