// Reciprocal square root of the scalar unit, one operand a cycle, six stages, bit-exact with smi_rsqrt.
// The Newton step's product runs through the carry-save multiplier, so no stage holds a whole multiply.
module smi_scalar_rsqrt (
    input         clk,
    input  [31:0] x,
    output [15:0] r,
    output [3:0]  h
);

    // stage 1: leading zeros, rounded down to even
    reg [4:0] zeros;
    integer i;

    always @* begin
        zeros = 5'd31;
        for (i = 0; i < 32; i = i + 1) begin
            if (x[i]) begin
                zeros = 5'd31 - i[4:0];
            end
        end
    end

    reg [31:0] operand_1;
    reg [3:0]  half_1;
    reg        zero_1;

    always @(posedge clk) begin
        operand_1 <= x;
        half_1 <= zeros[4:1];
        zero_1 <= (x == 32'd0);
    end

    // stage 2: normalize
    wire [31:0] normalized;

    assign normalized = operand_1 << {half_1, 1'b0};

    reg [16:0] mantissa_2;
    reg [3:0]  half_2;
    reg        zero_2;

    always @(posedge clk) begin
        mantissa_2 <= normalized[31:15];
        half_2 <= half_1;
        zero_2 <= zero_1;
    end

    // stage 3: seed tables, indexed by N >> 25
    wire [15:0] table_t0;
    wire [15:0] table_t3;

    smi_rsqrt_table seed (
        .index (mantissa_2[16:10]),
        .t0    (table_t0),
        .t3    (table_t3)
    );

    reg [16:0] mantissa_3;
    reg [15:0] t0_3;
    reg [15:0] t3_3;
    reg [3:0]  half_3;
    reg        zero_3;

    always @(posedge clk) begin
        mantissa_3 <= mantissa_2;
        t0_3 <= table_t0;
        t3_3 <= table_t3;
        half_3 <= half_2;
        zero_3 <= zero_2;
    end

    // stages 4 and 5: P = (N >> 15) * T3, and 3 * T0 * 2^15 + 2^15 beside it
    wire signed [16:0] t3_operand;
    wire signed [33:0] product_5;

    assign t3_operand = {1'b0, t3_3};

    smi_scalar_mult #(
        .B_SIGNED (0)
    ) newton_mult (
        .clk   (clk),
        .a     (t3_operand),
        .b     (mantissa_3),
        .round (2'd0),
        .p     (product_5)
    );

    reg [15:0] t0_4;
    reg [3:0]  half_4;
    reg        zero_4;
    reg [32:0] base_5;
    reg [3:0]  half_5;
    reg        zero_5;

    always @(posedge clk) begin
        t0_4 <= t0_3;
        half_4 <= half_3;
        zero_4 <= zero_3;
        base_5 <= {1'b0, t0_4, 16'd0} + {2'd0, t0_4, 15'd0} + 33'h8000;
        half_5 <= half_4;
        zero_5 <= zero_4;
    end

    // stage 6: difference, shifted by 16. Over every table entry and
    // mantissa the result lies in [32768, 65530], so the clamp to
    // [0, 65535] never acts and is left out.
    wire [32:0] difference;

    assign difference = base_5 - product_5[32:0];

    reg [15:0] root_6;
    reg [3:0]  half_6;

    always @(posedge clk) begin
        root_6 <= zero_5 ? 16'd0 : difference[31:16];
        half_6 <= zero_5 ? 4'd0 : half_5;
    end

    assign r = root_6;
    assign h = half_6;

endmodule
