// Line reader: line buffer to pixel FIFO, through the active palette
//
// A handover starts a stream of the 480 groups of one line buffer. A read is
// issued only while the FIFO has a free entry for it and for every group
// already in flight, so no read data is ever dropped for want of room.
// Groups beyond the written count are not read and leave with key 0 and fill
// index 0. Each group's fill indices are resolved into 4:2:2 fill on the way
// into the FIFO. Every handover puts exactly one first group into the FIFO:
// a stream cut before its group 0 is pushed leaves a stand-in first group.

module output_reader (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         show_valid,
    input  logic         show_buffer,
    input  logic [8:0]   show_count,
    input  logic         ev_field_start,
    output logic [1:0]   lb_rd_valid,
    output logic [8:0]   lb_rd_addr,
    input  logic [63:0]  lb_rd_data [2],
    input  logic [9:0]   active_y [16],
    input  logic [9:0]   active_cb [16],
    input  logic [9:0]   active_cr [16],
    input  logic         active_enable,
    output logic         fifo_wr_en,
    output logic [113:0] fifo_wr_data,
    input  logic [3:0]   fifo_wr_free
);

    localparam logic [8:0] LAST_GROUP = 9'd479;

    logic        streaming;
    logic        restart;
    logic        buffer;
    logic [8:0]  count;
    logic [3:0]  stage_valid;
    logic [3:0]  stage_blank;
    logic        line0_pending;
    logic        line_is_0;
    logic        first_pending;
    logic        group_valid;
    logic        group_first;
    logic        group_line0;
    logic        cut_first;
    logic        cut_line0;
    logic [31:0] group_keys;
    logic [15:0] group_fills;

    logic        show_clk;
    logic        address_clk;
    logic        group_clk;
    logic [8:0]  issue_address;
    logic        issue_blank;
    logic [2:0]  in_flight;
    logic        slot_free;
    logic        issue;
    logic        stand_in;
    logic        first_unpushed;
    logic [47:0] read_data;
    logic [3:0]  fill_index [4];
    logic [79:0] fills;

    // handover
    clock_gate u_show_gate (
        .clk         (clk),
        .enable      (show_valid),
        .test_enable (test_mode),
        .gated_clk   (show_clk)
    );

    always_ff @(posedge show_clk) begin
        buffer <= show_buffer;
        count  <= show_count;
    end

    // line 0 is the first line handed over after a field start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line0_pending <= 1'b0;
            line_is_0     <= 1'b0;
        end else begin
            if (ev_field_start) begin
                line0_pending <= 1'b1;
            end else if (show_valid) begin
                line0_pending <= 1'b0;
            end
            if (show_valid) begin
                line_is_0 <= line0_pending;
            end
        end
    end

    // read issue
    assign issue_address = restart ? 9'd0 : lb_rd_addr + 9'd1;
    assign issue_blank   = (issue_address >= count);
    assign in_flight     = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2])
                         + 3'(stage_valid[3]) + 3'(group_valid);
    assign slot_free     = streaming & ~show_valid & (fifo_wr_free > 4'(in_flight));
    assign issue         = slot_free & ~cut_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            streaming <= 1'b0;
            restart   <= 1'b0;
        end else if (show_valid) begin
            streaming <= 1'b1;
            restart   <= 1'b1;
        end else if (issue) begin
            streaming <= (issue_address != LAST_GROUP);
            restart   <= 1'b0;
        end
    end

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (test_mode),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        lb_rd_addr <= issue_address;
    end

    // A handover drops every read in flight, so that the new line follows
    // the old one's last pushed group directly.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lb_rd_valid <= '0;
            stage_valid <= '0;
            stage_blank <= '0;
        end else if (show_valid) begin
            lb_rd_valid <= '0;
            stage_valid <= '0;
            stage_blank <= '0;
        end else begin
            lb_rd_valid <= {2{issue & ~issue_blank}} & {buffer, ~buffer};
            stage_valid <= {stage_valid[2:0], issue};
            stage_blank <= {stage_blank[2:0], issue_blank};
        end
    end

    // group register, loaded in the cycle that the read data arrives
    assign read_data = lb_rd_data[buffer][47:0];

    clock_gate u_group_gate (
        .clk         (clk),
        .enable      (stage_valid[3]),
        .test_enable (test_mode),
        .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
        group_keys  <= (stage_blank[3] || !active_enable) ? 32'd0 : read_data[31:0];
        group_fills <= stage_blank[3] ? 16'd0 : read_data[47:32];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid   <= 1'b0;
            group_first   <= 1'b0;
            group_line0   <= 1'b0;
            first_pending <= 1'b0;
        end else if (show_valid) begin
            group_valid   <= 1'b0;
            first_pending <= 1'b1;
        end else begin
            group_valid <= stage_valid[3];
            if (stage_valid[3]) begin
                group_first   <= first_pending;
                group_line0   <= line_is_0;
                first_pending <= 1'b0;
            end
        end
    end

    // cut streams
    // The pixel side counts a line that started without its group 0 and drops
    // one first group for it later. A handover that cuts the stream before its
    // group 0 is pushed would leave that count one too high for the rest of
    // the field, so the cut stream's first group is pushed as a stand-in, with
    // its line-0 flag, in the first free slot before the new stream's reads.
    assign first_unpushed = first_pending | (group_valid & group_first);
    assign stand_in       = cut_first & slot_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_first <= 1'b0;
            cut_line0 <= 1'b0;
        end else if (show_valid) begin
            cut_first <= first_unpushed;
            cut_line0 <= line_is_0;
        end else if (stand_in) begin
            cut_first <= 1'b0;
        end
    end

    // 4:2:2 fill: the odd pixel takes Cr of the even pixel before it
    for (genvar p = 0; p < 4; p++) begin : g_index
        assign fill_index[p] = group_fills[4 * p +: 4];
    end

    assign fills[19:0]  = {active_y[fill_index[0]], active_cb[fill_index[0]]};
    assign fills[39:20] = {active_y[fill_index[1]], active_cr[fill_index[0]]};
    assign fills[59:40] = {active_y[fill_index[2]], active_cb[fill_index[2]]};
    assign fills[79:60] = {active_y[fill_index[3]], active_cr[fill_index[2]]};

    // push
    // A stand-in is offered while cut_first is set. Nothing is in flight then, so the FIFO
    // takes it exactly when slot_free rises, which also clears cut_first.
    assign fifo_wr_en   = (group_valid | cut_first) & ~show_valid;
    assign fifo_wr_data = {cut_first ? cut_line0 : group_line0, group_first | cut_first, group_keys, fills};

endmodule
