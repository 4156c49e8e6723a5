// Register port and register map, on reg_clk
module smi_regs #(
    parameter LANES = 4
) (
    input             reg_clk,
    input             reg_rst,
    input             reg_port_rst,
    input             reg_req,
    input             reg_write,
    input      [7:0]  reg_addr,
    input      [31:0] reg_wdata,
    output reg        ack,
    output reg [31:0] rdata,
    input             busy,
    input             core_reset,
    output reg        start_request,
    output reg [3:0]  cfg_rows,
    output reg [2:0]  cfg_cols,
    output reg        cfg_grp16,
    output reg        cfg_smooth,
    output reg [8:0]  cfg_groups,
    output reg [12:0] cfg_tones
);

    localparam [7:0] ADDR_CAPABILITY = 8'h00;
    localparam [7:0] ADDR_DIMS = 8'h04;
    localparam [7:0] ADDR_MODE = 8'h08;
    localparam [7:0] ADDR_GROUPS = 8'h0C;
    localparam [7:0] ADDR_TONES = 8'h10;
    localparam [7:0] ADDR_CONTROL = 8'h14;
    localparam [7:0] ADDR_STATUS = 8'h18;

    localparam [7:0] LANE_COUNT = LANES;

    reg        dropped;
    reg [31:0] read_word;

    // A transfer completes on the edge where request and acknowledge meet.
    // The configuration is locked only while a start is pending.
    wire complete = reg_req & ack;
    wire core_busy = busy | core_reset;
    wire write_config = complete & reg_write & ~start_request;
    wire write_start = complete & reg_write & (reg_addr == ADDR_CONTROL) & reg_wdata[0];
    wire start_accepted = write_start & ~core_busy & ~start_request;

    // Acknowledge, the port flop
    always @(posedge reg_clk) begin
        if (reg_port_rst)
            ack <= 1'b0;
        else
            ack <= reg_req & ~ack;
    end

    // Read mux
    always @(*) begin
        case (reg_addr)
            ADDR_CAPABILITY: read_word = {24'd0, LANE_COUNT};
            ADDR_DIMS:       read_word = {21'd0, cfg_cols, 4'd0, cfg_rows};
            ADDR_MODE:       read_word = {30'd0, cfg_smooth, cfg_grp16};
            ADDR_GROUPS:     read_word = {23'd0, cfg_groups};
            ADDR_TONES:      read_word = {19'd0, cfg_tones};
            ADDR_STATUS:     read_word = {28'd0, core_reset, dropped, start_request, core_busy};
            default:         read_word = 32'd0;
        endcase
    end

    // Only seen while ack is high, so it needs no reset
    always @(posedge reg_clk) begin
        rdata <= reg_write ? 32'd0 : read_word;
    end

    // Configuration
    always @(posedge reg_clk) begin
        if (reg_rst) begin
            cfg_rows <= 4'd8;
            cfg_cols <= 3'd2;
            cfg_grp16 <= 1'b0;
            cfg_smooth <= 1'b0;
            cfg_groups <= 9'd1;
            cfg_tones <= 13'd1;
        end else if (write_config) begin
            if (reg_addr == ADDR_DIMS) begin
                cfg_rows <= reg_wdata[3:0];
                cfg_cols <= reg_wdata[10:8];
            end
            if (reg_addr == ADDR_MODE) begin
                cfg_grp16 <= reg_wdata[0];
                cfg_smooth <= reg_wdata[1];
            end
            if (reg_addr == ADDR_GROUPS)
                cfg_groups <= reg_wdata[8:0];
            if (reg_addr == ADDR_TONES)
                cfg_tones <= reg_wdata[12:0];
        end
    end

    // Start request, held until the core takes it or is reset
    always @(posedge reg_clk) begin
        if (reg_rst)
            start_request <= 1'b0;
        else if (start_accepted)
            start_request <= 1'b1;
        else if (core_busy)
            start_request <= 1'b0;
    end

    // A START that is ignored, or lost to a core reset, leaves a mark
    always @(posedge reg_clk) begin
        if (reg_rst)
            dropped <= 1'b0;
        else if (start_accepted)
            dropped <= 1'b0;
        else if (write_start | (start_request & core_reset))
            dropped <= 1'b1;
    end

endmodule
