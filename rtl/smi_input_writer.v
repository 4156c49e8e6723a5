// Grouped-stream input buffer and grouped-store writes.
// Beats enter a two-entry buffer on the raw clock, so the port keeps taking
// beats during a stall until both entries are full. The head entry is written
// to its macro whenever the store grants it, and grp_ready is registered from
// the buffer occupancy that the next cycle will see.
module smi_input_writer (
    input              clk,
    input              rst,
    input              port_rst,
    input              start,
    input      [3:0]   cfg_rows,
    input      [2:0]   cfg_cols,
    input      [8:0]   cfg_groups,
    input              grp_valid,
    input      [127:0] grp_data,
    output reg         grp_ready,
    output             wr_req,
    output     [1:0]   wr_macro,
    output     [7:0]   wr_addr,
    output     [127:0] wr_wdata,
    input              wr_gnt,
    output reg [8:0]   written_count
);

    reg         open;
    reg [2:0]   in_beat;
    reg [8:0]   in_group;
    reg [1:0]   used;
    reg         tail;
    reg         head;
    reg [127:0] data0;
    reg [127:0] data1;
    reg [10:0]  tag0;
    reg [10:0]  tag1;

    // Beat position: in_beat is {column, half}
    wire group_end = (in_beat[2:1] == cfg_cols[1:0] - 2'd1) & in_beat[0];
    wire report_end = group_end & (in_group == cfg_groups - 9'd1);
    wire cols_wide = cfg_cols[2] | (cfg_cols[1] & cfg_cols[0]);
    wire [7:0] in_addr = cols_wide ? {in_group[6:0], in_beat[2]} : in_group[7:0];
    wire [10:0] in_tag = {group_end, in_beat[1:0], in_addr};

    // Rows at or above cfg_rows are stored as zero
    wire [3:0] row_keep;
    assign row_keep[0] = ({1'b0, in_beat[0], 2'd0} < cfg_rows);
    assign row_keep[1] = ({1'b0, in_beat[0], 2'd1} < cfg_rows);
    assign row_keep[2] = ({1'b0, in_beat[0], 2'd2} < cfg_rows);
    assign row_keep[3] = ({1'b0, in_beat[0], 2'd3} < cfg_rows);
    wire [127:0] in_data = grp_data & {{32{row_keep[3]}}, {32{row_keep[2]}}, {32{row_keep[1]}}, {32{row_keep[0]}}};

    // Buffer occupancy
    wire take = grp_valid & grp_ready;
    wire drain = wr_req & wr_gnt;
    wire [1:0] used_next = used + {1'b0, take} - {1'b0, drain};
    wire open_next = start | (open & ~(take & report_end));

    // Head entry
    wire [10:0] head_tag = head ? tag1 : tag0;
    assign wr_req = (used != 2'd0);
    assign wr_macro = head_tag[9:8];
    assign wr_addr = head_tag[7:0];
    assign wr_wdata = head ? data1 : data0;

    // Control
    always @(posedge clk) begin
        if (rst) begin
            open <= 1'b0;
            in_beat <= 3'd0;
            in_group <= 9'd0;
            used <= 2'd0;
            tail <= 1'b0;
            head <= 1'b0;
            written_count <= 9'd0;
        end else begin
            open <= open_next;
            used <= used_next;

            if (start) begin
                in_beat <= 3'd0;
                in_group <= 9'd0;
            end else if (take & group_end) begin
                in_beat <= 3'd0;
                in_group <= in_group + 9'd1;
            end else if (take) begin
                in_beat <= in_beat + 3'd1;
            end

            if (take)
                tail <= ~tail;
            if (drain)
                head <= ~head;

            if (start)
                written_count <= 9'd0;
            else if (drain & head_tag[10])
                written_count <= written_count + 9'd1;
        end
    end

    // Port flop
    always @(posedge clk) begin
        if (port_rst)
            grp_ready <= 1'b0;
        else
            grp_ready <= open_next & ~start & (used_next != 2'd2);
    end

    // Buffer entries
    always @(posedge clk) begin
        if (take & ~tail) begin
            data0 <= in_data;
            tag0 <= in_tag;
        end
        if (take & tail) begin
            data1 <= in_data;
            tag1 <= in_tag;
        end
    end

endmodule
