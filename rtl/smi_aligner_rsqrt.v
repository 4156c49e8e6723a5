// Reciprocal square root of the aligner's |q|^2, three stages, result scaled to R * 2^h.
// The operand always lies in [2^28, 2^31], so the normalizing shift is 0 or
// 2 and no leading-zero count is needed. The table seed and the Newton step
// are those of smi_rsqrt, so R and h are the same bits.
module smi_aligner_rsqrt (
    input         clk,
    input  [31:0] x,
    output [16:0] root
);

    // stage 1: shift by 0 or 2, seed tables
    wire        half;
    wire [31:0] normalized;
    wire [15:0] table_t0;
    wire [15:0] table_t3;

    assign half = ~(x[31] | x[30]);
    assign normalized = half ? {x[29:0], 2'b00} : x;

    smi_rsqrt_table seed (
        .index (normalized[31:25]),
        .t0    (table_t0),
        .t3    (table_t3)
    );

    reg [16:0] mantissa_1;
    reg [15:0] t0_1;
    reg [15:0] t3_1;
    reg        half_1;

    always @(posedge clk) begin
        mantissa_1 <= normalized[31:15];
        t0_1 <= table_t0;
        t3_1 <= table_t3;
        half_1 <= half;
    end

    // stage 2: (N >> 15) * T3 as two partial products, and 3 * T0 + 1
    reg [24:0] partial_low_2;
    reg [24:0] partial_high_2;
    reg [17:0] base_2;
    reg        half_2;

    always @(posedge clk) begin
        partial_low_2 <= mantissa_1 * t3_1[7:0];
        partial_high_2 <= mantissa_1 * t3_1[15:8];
        base_2 <= {1'b0, t0_1, 1'b0} + {2'b00, t0_1} + 18'd1;
        half_2 <= half_1;
    end

    // stage 3: R = ((3 * T0 + 1) * 2^15 - P) >> 16, which always lies in
    // [32768, 65530], so the clamp of the definition never acts.
    wire [32:0] difference;

    assign difference = {base_2, 15'd0} - {partial_high_2, 8'd0} - {8'd0, partial_low_2};

    reg [16:0] root_3;

    always @(posedge clk) begin
        root_3 <= half_2 ? {difference[31:16], 1'b0} : {1'b0, difference[31:16]};
    end

    assign root = root_3;

endmodule
