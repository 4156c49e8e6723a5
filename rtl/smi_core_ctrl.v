// Start take, configuration copy and clamp, and the core busy level.
// A start is taken from the synchronized request only when the core is idle
// and the request has been seen low since reset or since the last take. The
// configuration is copied on the take edge and clamped in place, and the start
// is committed three cycles later only if the request is still high, because
// a register reset during the copy lowers the request with the fields.
module smi_core_ctrl (
    input             clk,
    input             rst,
    input             start_request,
    input             done,
    input      [8:0]  written_count,
    input      [3:0]  reg_rows,
    input      [2:0]  reg_cols,
    input             reg_grp16,
    input             reg_smooth,
    input      [8:0]  reg_groups,
    input      [12:0] reg_tones,
    output reg [3:0]  cfg_rows,
    output reg [2:0]  cfg_cols,
    output reg        cfg_grp16,
    output reg        cfg_smooth,
    output reg [8:0]  cfg_groups,
    output reg [12:0] cfg_tones,
    output reg        start,
    output reg        active,
    output reg        busy
);

    reg armed;
    reg clamp_dims;
    reg clamp_tones;
    reg commit_check;
    reg done_seen;

    wire waiting = clamp_dims | clamp_tones | commit_check;
    wire take = start_request & armed & ~active & ~waiting;
    wire commit = commit_check & start_request;
    wire finished = (done | done_seen) & (written_count == cfg_groups);

    // Range checks on the copied values
    wire rows_zero = (cfg_rows == 4'd0);
    wire rows_over = cfg_rows[3] & (cfg_rows[2:0] != 3'd0);
    wire cols_zero = (cfg_cols == 3'd0);
    wire cols_over = cfg_cols[2] & (cfg_cols[1:0] != 2'd0);
    wire cols_wide = cfg_cols[2] | (cfg_cols[1] & cfg_cols[0]);
    wire groups_zero = (cfg_groups == 9'd0);
    wire groups_over_256 = cfg_groups[8] & (cfg_groups[7:0] != 8'd0);
    wire groups_over_128 = cfg_groups[8] | (cfg_groups[7] & (cfg_groups[6:0] != 7'd0));
    wire groups_over = cols_wide ? groups_over_128 : groups_over_256;
    wire [8:0] groups_limit = cols_wide ? 9'd128 : 9'd256;
    wire [12:0] tones_limit = cfg_grp16 ? {cfg_groups, 4'd0} : {2'd0, cfg_groups, 2'd0};
    wire tones_zero = (cfg_tones == 13'd0);
    wire tones_over = (cfg_tones > tones_limit);

    // Start sequence
    always @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
            clamp_dims <= 1'b0;
            clamp_tones <= 1'b0;
            commit_check <= 1'b0;
            start <= 1'b0;
            active <= 1'b0;
            done_seen <= 1'b0;
            busy <= 1'b0;
        end else begin
            if (take)
                armed <= 1'b0;
            else if (!start_request)
                armed <= 1'b1;
            clamp_dims <= take;
            clamp_tones <= clamp_dims;
            commit_check <= clamp_tones;
            start <= commit;

            if (commit)
                active <= 1'b1;
            else if (finished)
                active <= 1'b0;

            if (commit | finished)
                done_seen <= 1'b0;
            else if (done & active)
                done_seen <= 1'b1;

            busy <= take | active | (~armed & start_request);
        end
    end

    // Configuration copy and clamp
    always @(posedge clk) begin
        if (rst) begin
            cfg_rows <= 4'd8;
            cfg_cols <= 3'd2;
            cfg_grp16 <= 1'b0;
            cfg_smooth <= 1'b0;
            cfg_groups <= 9'd1;
            cfg_tones <= 13'd1;
        end else if (take) begin
            cfg_rows <= reg_rows;
            cfg_cols <= reg_cols;
            cfg_grp16 <= reg_grp16;
            cfg_smooth <= reg_smooth;
            cfg_groups <= reg_groups;
            cfg_tones <= reg_tones;
        end else if (clamp_dims) begin
            if (rows_zero)
                cfg_rows <= 4'd1;
            else if (rows_over)
                cfg_rows <= 4'd8;
            if (cols_zero)
                cfg_cols <= 3'd1;
            else if (cols_over)
                cfg_cols <= 3'd4;
            if (groups_zero)
                cfg_groups <= 9'd1;
            else if (groups_over)
                cfg_groups <= groups_limit;
        end else if (clamp_tones) begin
            if (tones_zero)
                cfg_tones <= 13'd1;
            else if (tones_over)
                cfg_tones <= tones_limit;
        end
    end

endmodule
