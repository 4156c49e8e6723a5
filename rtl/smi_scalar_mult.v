// Real product a * b plus a rounding bit, radix-4 Booth in carry-save form, then one carry-propagate add.
// b is either a sign-extended 16-bit value (B_SIGNED = 1) or an unsigned 17-bit value, so the top
// Booth digit is never negative. round[1] adds 2^15 and round[0] adds 2^14. With PAIR_SUM set, a
// third stage adds each product to the one before it.
module smi_scalar_mult #(
    parameter B_SIGNED = 0,
    parameter PAIR_SUM = 0
) (
    input                clk,
    input  signed [16:0] a,
    input         [16:0] b,
    input         [1:0]  round,
    output signed [33:0] p
);

    // Booth digits
    wire [18:0] b_extended;
    wire [17:0] a_single;
    wire [17:0] a_double;
    wire [8:0]  negative;

    assign b_extended = {(B_SIGNED != 0) & b[16], b, 1'b0};
    assign a_single = {a[16], a};
    assign a_double = {a, 1'b0};

    // partial product rows
    // Each row's negation bit sits in a free low bit of the next row, and the top digit never
    // needs one. 2^14 enters as two bits of weight 2^13, because column 14 has no free slot.
    wire [33:0] row [0:8];
    genvar i;

    generate
        for (i = 0; i < 9; i = i + 1) begin : digit
            wire        one;
            wire        two;
            wire [17:0] magnitude;
            wire [17:0] part;

            assign one = b_extended[2*i+1] ^ b_extended[2*i];
            assign two = (b_extended[2*i+2] & ~b_extended[2*i+1] & ~b_extended[2*i])
                       | (~b_extended[2*i+2] & b_extended[2*i+1] & b_extended[2*i]);
            assign negative[i] = b_extended[2*i+2] & ~(b_extended[2*i+1] & b_extended[2*i]);
            assign magnitude = ({18{one}} & a_single) | ({18{two}} & a_double);
            assign part = magnitude ^ {18{negative[i]}};

            if (i == 0) begin : first
                assign row[i] = {{16{part[17]}}, part};
            end else if (i == 1) begin : second
                assign row[i] = {{14{part[17]}}, part, 1'b0, negative[i-1]};
            end else if (i == 7) begin : seventh
                assign row[i] = {{2{part[17]}}, part, round[0], negative[i-1], 12'd0};
            end else if (i == 8) begin : last
                assign row[i] = {part, round[1], negative[i-1], round[0], 13'd0};
            end else begin : middle
                assign row[i] = {{(16-2*i){part[17]}}, part, 1'b0, negative[i-1], {(2*i-2){1'b0}}};
            end
        end
    endgenerate

    // carry-save tree, nine rows to two
    wire [33:0] sum_1a;
    wire [33:0] carry_1a;
    wire [33:0] sum_1b;
    wire [33:0] carry_1b;
    wire [33:0] sum_1c;
    wire [33:0] carry_1c;
    wire [33:0] sum_2a;
    wire [33:0] carry_2a;
    wire [33:0] sum_2b;
    wire [33:0] carry_2b;
    wire [33:0] sum_3;
    wire [33:0] carry_3;
    wire [33:0] sum_4;
    wire [33:0] carry_4;

    assign sum_1a = row[0] ^ row[1] ^ row[2];
    assign carry_1a = {(row[0][32:0] & row[1][32:0]) | (row[0][32:0] & row[2][32:0]) | (row[1][32:0] & row[2][32:0]), 1'b0};
    assign sum_1b = row[3] ^ row[4] ^ row[5];
    assign carry_1b = {(row[3][32:0] & row[4][32:0]) | (row[3][32:0] & row[5][32:0]) | (row[4][32:0] & row[5][32:0]), 1'b0};
    assign sum_1c = row[6] ^ row[7] ^ row[8];
    assign carry_1c = {(row[6][32:0] & row[7][32:0]) | (row[6][32:0] & row[8][32:0]) | (row[7][32:0] & row[8][32:0]), 1'b0};

    assign sum_2a = sum_1a ^ carry_1a ^ sum_1b;
    assign carry_2a = {(sum_1a[32:0] & carry_1a[32:0]) | (sum_1a[32:0] & sum_1b[32:0]) | (carry_1a[32:0] & sum_1b[32:0]), 1'b0};
    assign sum_2b = carry_1b ^ sum_1c ^ carry_1c;
    assign carry_2b = {(carry_1b[32:0] & sum_1c[32:0]) | (carry_1b[32:0] & carry_1c[32:0]) | (sum_1c[32:0] & carry_1c[32:0]), 1'b0};

    assign sum_3 = sum_2a ^ carry_2a ^ sum_2b;
    assign carry_3 = {(sum_2a[32:0] & carry_2a[32:0]) | (sum_2a[32:0] & sum_2b[32:0]) | (carry_2a[32:0] & sum_2b[32:0]), 1'b0};

    assign sum_4 = sum_3 ^ carry_3 ^ carry_2b;
    assign carry_4 = {(sum_3[32:0] & carry_3[32:0]) | (sum_3[32:0] & carry_2b[32:0]) | (carry_3[32:0] & carry_2b[32:0]), 1'b0};

    // stage 1
    reg [33:0] sum_reg;
    reg [33:0] carry_reg;

    always @(posedge clk) begin
        sum_reg <= sum_4;
        carry_reg <= carry_4;
    end

    // stage 2
    reg [33:0] product;

    always @(posedge clk) begin
        product <= sum_reg + carry_reg;
    end

    // stage 3, optional
    generate
        if (PAIR_SUM != 0) begin : pair
            reg [33:0] previous;
            reg [33:0] total;

            always @(posedge clk) begin
                previous <= product;
                total <= previous + product;
            end

            assign p = total;
        end else begin : single
            assign p = product;
        end
    endgenerate

endmodule
