// Four smi_lane instances on one token stream, checked against the generated vectors

module tb_smi_lane;

    parameter CYCLES = 1;
    parameter Y_COUNT = 1;
    parameter RED_COUNT = 1;

    reg clk = 1'b0;

    always #5 clk = ~clk;

    // Vectors
    reg [79:0] ctrl_mem [0:CYCLES-1];
    reg [127:0] src_mem [0:CYCLES-1];
    reg [511:0] fill_mem [0:CYCLES-1];
    reg [175:0] y_mem [0:Y_COUNT];
    reg [319:0] red_mem [0:4*RED_COUNT+3];

    // Stimulus
    reg [79:0] ctrl;
    reg [127:0] src;
    reg [511:0] fill;

    wire rst = ctrl[0];

    // Lanes
    wire [3:0] y_valid;
    wire [127:0] y;
    wire [12:0] y_tag [0:3];
    wire [3:0] red_valid;
    wire [3:0] red_l_valid;
    wire [8:0] red_tag [0:3];
    wire [32:0] red_e [0:3];
    wire [203:0] red_p [0:3];
    wire [31:0] red_l [0:3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            smi_lane #(
                .INDEX(lane)
            ) dut (
                .clk(clk),
                .rst(rst),
                .cfg_rows(ctrl[4:1]),
                .cfg_cols(ctrl[7:5]),
                .tok_valid(ctrl[8]),
                .tok_pass(ctrl[11:9]),
                .tok_final(ctrl[12]),
                .tok_col(ctrl[14:13]),
                .tok_half(ctrl[15]),
                .tok_tone(ctrl[21:16]),
                .tok_first(ctrl[22]),
                .tok_last(ctrl[23]),
                .tok_weight(ctrl[27:24]),
                .tok_slot_lo(ctrl[29:28]),
                .tok_slot_hi(ctrl[31:30]),
                .tok_src(src[lane*32 +: 32]),
                .tok_k(ctrl[67:32]),
                .fill_valid(ctrl[68]),
                .fill_slot(ctrl[70:69]),
                .fill_pair(ctrl[71]),
                .fill_shift(ctrl[73:72]),
                .fill_first(ctrl[74]),
                .fill_data(fill[lane*128 +: 128]),
                .y_valid(y_valid[lane]),
                .y(y[lane*32 +: 32]),
                .y_pass(y_tag[lane][2:0]),
                .y_final(y_tag[lane][3]),
                .y_col(y_tag[lane][5:4]),
                .y_half(y_tag[lane][6]),
                .y_tone(y_tag[lane][12:7]),
                .red_valid(red_valid[lane]),
                .red_pass(red_tag[lane][8:6]),
                .red_tone(red_tag[lane][5:0]),
                .red_e(red_e[lane]),
                .red_p0(red_p[lane][67:0]),
                .red_p1(red_p[lane][135:68]),
                .red_p2(red_p[lane][203:136]),
                .red_l(red_l[lane]),
                .red_l_valid(red_l_valid[lane])
            );
        end
    endgenerate

    // Checks
    integer cycle;
    integer y_next;
    integer red_next;
    integer errors;
    integer y_checked;
    integer red_checked;
    integer index;
    reg [175:0] y_expect;
    reg [319:0] red_expect;

    task fail;
        input [8*40-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("cycle %0d: %0s", cycle, what);
        end
    endtask

    task drive;
        begin
            if (cycle < CYCLES) begin
                ctrl = ctrl_mem[cycle];
                src = src_mem[cycle];
                fill = fill_mem[cycle];
            end else begin
                ctrl = 80'd0;
                ctrl[4:1] = 4'd1;
                ctrl[7:5] = 3'd1;
                src = 128'd0;
                fill = 512'd0;
            end
        end
    endtask

    task check_y;
        begin
            y_expect = y_mem[y_next];
            if (^y_valid === 1'bx || (cycle > 2 && ^red_valid === 1'bx) || (cycle > 2 && ^red_l_valid === 1'bx))
                fail("valid output unknown");
            if (y_next < Y_COUNT && y_expect[175:144] == cycle) begin
                if (y_valid !== 4'b1111)
                    fail("y missing");
                for (index = 0; index < 4; index = index + 1)
                    if (y_tag[index] !== y_expect[140:128])
                        fail("y tag mismatch");
                if (y !== y_expect[127:0]) begin
                    fail("y mismatch");
                    if (errors <= 20)
                        $display("  got %h expected %h tag %h", y, y_expect[127:0], y_expect[140:128]);
                end
                y_next = y_next + 1;
                y_checked = y_checked + 1;
            end else if (cycle > 0 && y_valid !== 4'b0000) begin
                fail("unexpected y");
            end
        end
    endtask

    task check_red;
        begin
            red_expect = red_mem[4*red_next];
            if (red_next < RED_COUNT && red_expect[319:288] == cycle) begin
                for (index = 0; index < 4; index = index + 1) begin
                    red_expect = red_mem[4*red_next + index];
                    if (red_valid[index] !== 1'b1)
                        fail("reduction missing");
                    if (red_tag[index] !== red_expect[278:270])
                        fail("reduction tag mismatch");
                    if (red_l_valid[index] !== red_expect[269])
                        fail("red_l_valid mismatch");
                    if (red_expect[269] && red_l[index] !== red_expect[268:237])
                        fail("red_l mismatch");
                    if (red_e[index] !== red_expect[236:204])
                        fail("red_e mismatch");
                    if (red_p[index] !== red_expect[203:0]) begin
                        fail("red_p mismatch");
                        if (errors <= 20)
                            $display("  lane %0d got %h expected %h", index, red_p[index], red_expect[203:0]);
                    end
                end
                red_next = red_next + 1;
                red_checked = red_checked + 1;
            end else if (cycle > 0 && (red_valid !== 4'b0000 || red_l_valid !== 4'b0000)) begin
                fail("unexpected reduction");
            end
        end
    endtask

    initial begin
        $readmemh("stim_ctrl.hex", ctrl_mem);
        $readmemh("stim_src.hex", src_mem);
        $readmemh("stim_fill.hex", fill_mem);
        $readmemh("expect_y.hex", y_mem, 0, Y_COUNT - 1);
        $readmemh("expect_red.hex", red_mem, 0, 4*RED_COUNT - 1);
        y_mem[Y_COUNT] = {176{1'b1}};
        for (index = 0; index < 4; index = index + 1)
            red_mem[4*RED_COUNT + index] = {320{1'b1}};

        errors = 0;
        y_next = 0;
        red_next = 0;
        y_checked = 0;
        red_checked = 0;
        cycle = 0;
        drive;

        while (cycle < CYCLES + 20) begin
            @(posedge clk);
            #1;
            cycle = cycle + 1;
            drive;
            check_y;
            check_red;
        end

        if (y_next != Y_COUNT)
            fail("y records left unchecked");
        if (red_next != RED_COUNT)
            fail("reductions left unchecked");

        $display("lane bench: %0d cycles, %0d y and %0d reductions checked, %0d errors", cycle, y_checked, red_checked, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
