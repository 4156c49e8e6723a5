// Steps the tone batches through their passes and feeds the lanes one token a cycle.
// A batch holds 64 tones, or 32 when Nc > 2, and makes passes 0 to Nc. Each pass from 1 on
// waits until the previous pass has been written back and its scalars have returned, while
// the next batch's pass 0 follows pass Nc at once. The window filler runs throughout and
// builds the smoothed groups in the lanes ahead of pass 0.
module smi_sequencer (
    input             clk,
    input             rst,
    input             stall,
    input             start,
    input      [2:0]  cfg_cols,
    input             cfg_grp16,
    input             cfg_smooth,
    input      [8:0]  cfg_groups,
    input      [12:0] cfg_tones,
    input      [8:0]  aligned_count,

    // grouped-store reads
    output reg        fill_req,
    output reg [7:0]  fill_addr,
    input             fill_gnt,

    // window fill to the lanes
    output reg        fill_valid,
    output reg [1:0]  fill_slot,
    output reg        fill_pair,
    output reg [1:0]  fill_shift,
    output reg        fill_first,

    // tokens to the lanes
    output reg        tok_valid,
    output reg [2:0]  tok_pass,
    output reg        tok_final,
    output reg [1:0]  tok_col,
    output reg        tok_half,
    output reg [5:0]  tok_tone,
    output reg        tok_first,
    output reg        tok_last,
    output reg [3:0]  tok_weight,
    output reg [1:0]  tok_slot_lo,
    output reg [1:0]  tok_slot_hi,
    output reg        tok_bank,

    // scalar table read
    output reg [127:0] sc_rd_sel,
    input             sc_done,

    // lane results, fields from lane 0
    input             y_valid,
    input      [2:0]  y_pass,
    input             y_final,
    input      [1:0]  y_col,
    input             y_half,
    input      [5:0]  y_tone,

    // expanded store
    output            xs0_ce,
    output            xs0_we,
    output     [7:0]  xs0_addr,
    output            xs1_ce,
    output            xs1_we,
    output     [7:0]  xs1_addr,

    // output stage
    output            push,
    output            push_last
);

    // Configuration terms
    wire       wide = cfg_cols[2] | (cfg_cols[1] & cfg_cols[0]);
    wire [1:0] last_col = cfg_cols[1:0] - 2'd1;
    wire [6:0] batch_tones = wide ? 7'd32 : 7'd64;
    wire [8:0] last_group = cfg_groups - 9'd1;

    // Control state
    reg        running;
    reg        waiting;
    reg        last_batch;
    reg        last_output;
    reg [12:0] tones_left;
    reg [6:0]  batch_size;
    reg [5:0]  batch_end;
    reg [2:0]  pass;
    reg [5:0]  tone;
    reg [1:0]  col;
    reg        half;
    reg [6:0]  written_tones;
    reg [6:0]  returned_tones;

    // Pass 0 position
    reg [8:0]  group;
    reg [1:0]  group_slot;
    reg [3:0]  offset;

    // Filler state
    reg        filling;
    reg [8:0]  build;
    reg [1:0]  build_slot;
    reg [2:0]  step;
    reg [8:0]  filled;
    reg [1:0]  req_slot;
    reg        req_pair;
    reg [1:0]  req_shift;
    reg        req_first;
    reg        req_end;

    // Next batch size
    wire [12:0] next_left = start ? cfg_tones : tones_left - {6'd0, batch_tones};
    wire        next_last = (next_left <= {6'd0, batch_tones});
    wire [6:0]  next_size = next_last ? next_left[6:0] : batch_tones;

    // Token issue
    wire window_ready = ({1'b0, filled} >= {1'b0, group} + 10'd2) | (filled == cfg_groups);
    wire issue = running & ~waiting & ((pass != 3'd0) | window_ready);
    wire tone_end = (col == last_col) & half;
    wire pass_end = tone_end & (tone == batch_end);
    wire final_pass = (pass == cfg_cols);
    wire group_end = cfg_grp16 ? (offset == 4'd15) : (offset[1:0] == 2'd3);
    wire [1:0] slot_next = (group_slot == 2'd2) ? 2'd0 : group_slot + 2'd1;

    // Write-back of lane results
    wire write_back = y_valid & ~y_final;
    wire written_tone = write_back & (y_col == last_col) & y_half;
    wire drained = (written_tones == batch_size) & (returned_tones == batch_size);

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            waiting <= 1'b0;
            last_batch <= 1'b0;
            last_output <= 1'b0;
            tones_left <= 13'd0;
            batch_size <= 7'd0;
            batch_end <= 6'd0;
            pass <= 3'd0;
            tone <= 6'd0;
            col <= 2'd0;
            half <= 1'b0;
            written_tones <= 7'd0;
            returned_tones <= 7'd0;
            group <= 9'd0;
            group_slot <= 2'd0;
            offset <= 4'd0;
        end else if (start) begin
            running <= 1'b1;
            waiting <= 1'b0;
            last_batch <= next_last;
            last_output <= 1'b0;
            tones_left <= next_left;
            batch_size <= next_size;
            batch_end <= next_size[5:0] - 6'd1;
            pass <= 3'd0;
            tone <= 6'd0;
            col <= 2'd0;
            half <= 1'b0;
            written_tones <= 7'd0;
            returned_tones <= 7'd0;
            group <= 9'd0;
            group_slot <= 2'd0;
            offset <= 4'd0;
        end else begin

            // drain between passes
            if (waiting & drained) begin
                waiting <= 1'b0;
                written_tones <= 7'd0;
                returned_tones <= 7'd0;
                if (final_pass & last_batch)
                    last_output <= 1'b1;
            end else begin
                if (written_tone)
                    written_tones <= written_tones + 7'd1;
                if (sc_done)
                    returned_tones <= returned_tones + 7'd1;
            end

            // token counters
            if (issue) begin
                half <= ~half;
                if (half)
                    col <= tone_end ? 2'd0 : col + 2'd1;
                if (tone_end)
                    tone <= pass_end ? 6'd0 : tone + 6'd1;
                if (tone_end & (pass == 3'd0)) begin
                    offset <= group_end ? 4'd0 : offset + 4'd1;
                    if (group_end) begin
                        group <= group + 9'd1;
                        group_slot <= slot_next;
                    end
                end
                if (pass_end & ~final_pass) begin
                    pass <= pass + 3'd1;
                    waiting <= 1'b1;
                end
                if (pass_end & final_pass & last_batch)
                    running <= 1'b0;
                if (pass_end & final_pass & ~last_batch) begin
                    pass <= 3'd0;
                    last_batch <= next_last;
                    tones_left <= next_left;
                    batch_size <= next_size;
                    batch_end <= next_size[5:0] - 6'd1;
                end
            end
        end
    end

    // Issued token, at the expanded-store and scalar-table read ports
    reg        issued_valid;
    reg        issued_read;
    reg        issued_bank;
    reg [7:2]  issued_addr_high;
    reg [2:0]  issued_pass;
    reg        issued_final;
    reg [1:0]  issued_col;
    reg        issued_half;
    reg [5:0]  issued_tone;
    reg        issued_first;
    reg        issued_last;
    reg [3:0]  issued_weight;
    reg [1:0]  issued_slot_lo;
    reg [1:0]  issued_slot_hi;

    always @(posedge clk) begin
        if (rst) begin
            issued_valid <= 1'b0;
            issued_read <= 1'b0;
        end else begin
            issued_valid <= issue;
            issued_read <= issue & (pass != 3'd0);
        end
    end

    // Pass p reads the macro that pass p - 1 wrote. The two low address bits are the
    // token's low column bit and half, so they come from those registers.
    always @(posedge clk) begin
        if (issue) begin
            issued_bank <= ~pass[0];
            issued_addr_high <= wide ? {tone[4:0], col[1]} : tone;
            issued_pass <= pass;
            issued_final <= final_pass;
            issued_col <= col;
            issued_half <= half;
            issued_tone <= tone;
            issued_first <= (col == 2'd0) & ~half;
            issued_last <= tone_end;
            issued_weight <= cfg_grp16 ? offset : {offset[1:0], 2'b00};
            issued_slot_lo <= group_slot;
            issued_slot_hi <= (group == last_group) ? group_slot : slot_next;
        end
    end

    wire [7:0] issued_addr = {issued_addr_high, issued_col[0], issued_half};

    // One-hot table entry of the issued tone and column. The table's read then needs no
    // address decode after this register, whose bits each drive one entry's 36 read gates.
    wire [6:0] issue_entry = {tone[5] | col[1], tone[4:0], col[0]};

    always @(posedge clk) begin
        if (issue)
            sc_rd_sel <= 128'd1 << issue_entry;
    end

    // Token at the lane inputs, with the read data
    always @(posedge clk) begin
        if (rst)
            tok_valid <= 1'b0;
        else
            tok_valid <= issued_valid;
    end

    always @(posedge clk) begin
        tok_pass <= issued_pass;
        tok_final <= issued_final;
        tok_col <= issued_col;
        tok_half <= issued_half;
        tok_tone <= issued_tone;
        tok_first <= issued_first;
        tok_last <= issued_last;
        tok_weight <= issued_weight;
        tok_slot_lo <= issued_slot_lo;
        tok_slot_hi <= issued_slot_hi;
        tok_bank <= issued_bank;
    end

    // Expanded-store ports
    // The two banks never see a read and a write in one cycle: a pass reads
    // one bank and writes the other, and a drain separates passes that share one.
    wire [7:0] write_addr = wide ? {y_tone[4:0], y_col, y_half} : {y_tone, y_col[0], y_half};
    wire       write0 = write_back & ~y_pass[0];
    wire       write1 = write_back & y_pass[0];
    wire       read0 = issued_read & ~issued_bank;
    wire       read1 = issued_read & issued_bank;

    assign xs0_ce = (write0 | read0) & ~stall & ~rst;
    assign xs0_we = write0;
    assign xs0_addr = write0 ? write_addr : issued_addr;
    assign xs1_ce = (write1 | read1) & ~stall & ~rst;
    assign xs1_we = write1;
    assign xs1_addr = write1 ? write_addr : issued_addr;

    // Output beats
    assign push = y_valid & y_final & ~stall;
    assign push_last = last_output & (y_tone == batch_end) & (y_col == last_col) & y_half;

    // Window filler
    // Group b goes to slot b % 3 once the aligner has passed min(b+1, Ng-1)
    // and pass 0 no longer needs group b - 3, which held that slot. The first
    // fill then enters the lanes at least one cycle after the last token that
    // used the slot. A lane updates its window on the edge where a token that
    // entered one cycle earlier takes its window values, so that token still
    // sees the old group.
    wire [9:0] build_limit = {1'b0, group} + 10'd3;
    wire       aligned_ready = ({1'b0, aligned_count} >= {1'b0, build} + 10'd2) | (aligned_count == cfg_groups);
    wire       build_ready = filling & aligned_ready & ({1'b0, build} < build_limit);
    wire [2:0] last_step = cfg_smooth ? (wide ? 3'd5 : 3'd2) : (wide ? 3'd1 : 3'd0);
    wire       step_end = (step == last_step);
    wire [1:0] part = wide ? step[2:1] : step[1:0];
    wire       pair = wide & step[0];

    // Smoothing reads groups b-1, b and b+1 with weights 1, 2, 1 (clamped at
    // the ends); without smoothing group b is read once with weight 4.
    wire [8:0] group_before = (build == 9'd0) ? build : build - 9'd1;
    wire [8:0] group_after = (build == last_group) ? build : build + 9'd1;
    wire [8:0] read_group = ~cfg_smooth ? build : (part == 2'd0) ? group_before : (part == 2'd1) ? build : group_after;
    wire       load = ~fill_req | fill_gnt;

    always @(posedge clk) begin
        if (rst) begin
            filling <= 1'b0;
            build <= 9'd0;
            build_slot <= 2'd0;
            step <= 3'd0;
            filled <= 9'd0;
            fill_req <= 1'b0;
            fill_valid <= 1'b0;
        end else if (start) begin
            filling <= 1'b1;
            build <= 9'd0;
            build_slot <= 2'd0;
            step <= 3'd0;
            filled <= 9'd0;
            fill_req <= 1'b0;
            fill_valid <= 1'b0;
        end else begin
            fill_valid <= fill_req & fill_gnt;
            if (fill_req & fill_gnt & req_end)
                filled <= filled + 9'd1;
            if (load)
                fill_req <= build_ready;
            if (load & build_ready) begin
                step <= step_end ? 3'd0 : step + 3'd1;
                if (step_end) begin
                    build <= build + 9'd1;
                    build_slot <= (build_slot == 2'd2) ? 2'd0 : build_slot + 2'd1;
                    if (build == last_group)
                        filling <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (load & build_ready) begin
            fill_addr <= wide ? {read_group[6:0], pair} : read_group[7:0];
            req_slot <= build_slot;
            req_pair <= pair;
            req_shift <= ~cfg_smooth ? 2'd2 : (part == 2'd1) ? 2'd1 : 2'd0;
            req_first <= ~cfg_smooth | (part == 2'd0);
            req_end <= step_end;
        end
    end

    always @(posedge clk) begin
        if (fill_req & fill_gnt) begin
            fill_slot <= req_slot;
            fill_pair <= req_pair;
            fill_shift <= req_shift;
            fill_first <= req_first;
        end
    end

endmodule
