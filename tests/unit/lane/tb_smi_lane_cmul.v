// smi_lane_cmul against the exact complex products, both forms, corner and random operands

module tb_smi_lane_cmul;

    parameter COUNT = 20000;
    parameter SEED = 1;

    reg clk = 1'b0;

    always #5 clk = ~clk;

    reg [15:0] a_re;
    reg [15:0] a_im;
    reg [15:0] b_re;
    reg [15:0] b_im;

    wire [32:0] plain_re;
    wire [32:0] plain_im;
    wire [32:0] conj_re;
    wire [32:0] conj_im;

    smi_lane_cmul #(
        .CONJ_A(0)
    ) plain (
        .clk(clk),
        .a_re(a_re),
        .a_im(a_im),
        .b_re(b_re),
        .b_im(b_im),
        .p_re(plain_re),
        .p_im(plain_im)
    );

    smi_lane_cmul #(
        .CONJ_A(1)
    ) conjugate (
        .clk(clk),
        .a_re(a_re),
        .a_im(a_im),
        .b_re(b_re),
        .b_im(b_im),
        .p_re(conj_re),
        .p_im(conj_im)
    );

    // expected values, four edges deep
    reg signed [32:0] expect_plain_re [0:4];
    reg signed [32:0] expect_plain_im [0:4];
    reg signed [32:0] expect_conj_re [0:4];
    reg signed [32:0] expect_conj_im [0:4];

    integer seed;
    integer count;
    integer errors;
    integer stage;

    function [15:0] pick;
        input integer choice;
        begin
            case (choice % 8)
                0: pick = 16'h8000;
                1: pick = 16'h7fff;
                2: pick = 16'h8001;
                3: pick = 16'h0000;
                4: pick = 16'hffff;
                default: pick = $random(seed);
            endcase
        end
    endfunction

    task next_operands;
        begin
            if (count < 4096) begin
                a_re = pick(count);
                a_im = pick(count / 8);
                b_re = pick(count / 64);
                b_im = pick(count / 512);
            end else begin
                a_re = $random(seed);
                a_im = $random(seed);
                b_re = $random(seed);
                b_im = $random(seed);
            end
            expect_plain_re[0] = $signed(a_re) * $signed(b_re) - $signed(a_im) * $signed(b_im);
            expect_plain_im[0] = $signed(a_re) * $signed(b_im) + $signed(a_im) * $signed(b_re);
            expect_conj_re[0] = $signed(a_re) * $signed(b_re) + $signed(a_im) * $signed(b_im);
            expect_conj_im[0] = $signed(a_re) * $signed(b_im) - $signed(a_im) * $signed(b_re);
        end
    endtask

    initial begin
        seed = SEED;
        errors = 0;
        for (count = 0; count < COUNT + 4; count = count + 1) begin
            next_operands;
            @(posedge clk);
            #1;
            for (stage = 4; stage > 0; stage = stage - 1) begin
                expect_plain_re[stage] = expect_plain_re[stage-1];
                expect_plain_im[stage] = expect_plain_im[stage-1];
                expect_conj_re[stage] = expect_conj_re[stage-1];
                expect_conj_im[stage] = expect_conj_im[stage-1];
            end
            if (count >= 4) begin
                if (plain_re !== expect_plain_re[4] || plain_im !== expect_plain_im[4] ||
                    conj_re !== expect_conj_re[4] || conj_im !== expect_conj_im[4]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("operand %0d: got %h %h %h %h expected %h %h %h %h", count - 4,
                                 plain_re, plain_im, conj_re, conj_im, expect_plain_re[4],
                                 expect_plain_im[4], expect_conj_re[4], expect_conj_im[4]);
                end
            end
        end
        $display("cmul bench: %0d operand sets, %0d errors", COUNT, errors);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL");
        $finish;
    end

endmodule
