// Output stream port flops, two-entry skid and the registered ready that drives the stall
module smi_output_stage (
    input          clk,
    input          rst,
    input          port_rst,
    input          tone_ready,
    input          push,
    input  [127:0] push_data,
    input          push_last,
    output         stall,
    output         tone_valid,
    output [127:0] tone_data,
    output         tone_last,
    output         done
);

    // Ready register
    reg ready_q;

    always @(posedge clk) begin
        if (rst)
            ready_q <= 1'b0;
        else
            ready_q <= tone_ready;
    end

    assign stall = ~ready_q;

    // Entry valid flags
    reg head_valid;
    reg spare_valid;
    reg done_q;

    wire pop = head_valid & tone_ready;
    wire head_free = ~head_valid | tone_ready;

    always @(posedge clk) begin
        if (rst) begin
            spare_valid <= 1'b0;
            done_q <= 1'b0;
        end else begin
            if (head_free)
                spare_valid <= spare_valid & push;
            else
                spare_valid <= spare_valid | push;
            done_q <= pop & tone_last;
        end
    end

    // The head's valid flag drives tone_valid, so it takes the port reset
    always @(posedge clk) begin
        if (port_rst)
            head_valid <= 1'b0;
        else if (head_free)
            head_valid <= spare_valid | push;
    end

    // Entry data
    // The spare takes every pushed word. A push only arrives while the
    // spare is empty or being moved to the head, so nothing is overwritten.
    reg [127:0] spare_data;
    reg [127:0] head_data;

    always @(posedge clk) begin
        if (push)
            spare_data <= push_data;
    end

    always @(posedge clk) begin
        if (head_free)
            head_data <= spare_valid ? spare_data : push_data;
    end

    // Last flags
    reg spare_last;
    reg head_last;

    always @(posedge clk) begin
        if (rst) begin
            spare_last <= 1'b0;
            head_last <= 1'b0;
        end else begin
            if (push)
                spare_last <= push_last;
            if (head_free)
                head_last <= spare_valid ? spare_last : push & push_last;
        end
    end

    assign tone_valid = head_valid;
    assign tone_data = head_data;
    assign tone_last = head_last;
    assign done = done_q;

endmodule
