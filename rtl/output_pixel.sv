// Pixel side: reference capture, FIFO alignment, output pipeline, event toggles
//
// Edges of the sampled vid_de and vid_fld give the line end and field start
// events, which leave as toggles. While vid_de is high a group is due every
// four pixels, and a line takes its group 0 only if the FIFO head is the first
// group of a line (of line 0 after a field start), while any other head is
// dropped as long as no line is being shown. A line that starts without its
// group 0 counts as owed, and the first group that arrives for it later is
// dropped too, so that each line starts with its own group 0. Pixel k reaches
// the output registers 4 + k edges after vid_de is first sampled high.

module output_pixel (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         vid_de,
    input  logic         vid_fld,
    output logic         fifo_rd_en,
    input  logic [113:0] fifo_rd_data,
    input  logic         fifo_rd_empty,
    output logic         line_end_toggle,
    output logic         field_toggle,
    output logic         field_bit,
    output logic         underrun_toggle,
    output logic [9:0]   vid_key,
    output logic [19:0]  vid_fill
);

    localparam logic [9:0] BLACK_Y      = 10'd64;
    localparam logic [9:0] BLACK_CHROMA = 10'd512;

    logic         de_in;
    logic         fld_in;
    logic         de_last;
    logic         fld_last;
    logic [1:0]   warm;
    logic         field_seen;
    logic         need_line0;
    logic [1:0]   owed_first;
    logic         line_open;
    logic         in_line;
    logic [1:0]   phase;
    logic         field_pending;
    logic         group_ok;
    logic [31:0]  group_keys;
    logic [79:0]  group_fills;
    logic         de_delayed;
    logic [1:0]   phase_delayed;
    logic         pixel_valid;
    logic [7:0]   pixel_key;
    logic [19:0]  pixel_fill;
    logic [9:0]   pad_key;
    logic [19:0]  pad_fill;

    logic         line_start;
    logic         line_end;
    logic         field_edge;
    logic         line_live;
    logic         slot;
    logic         due;
    logic         head_line0;
    logic         head_first;
    logic         head_proper;
    logic         head_first_ok;
    logic         drop_late;
    logic         starve_first;
    logic         take;
    logic         discard;
    logic         group_clk;
    logic         pixel_clk;

    // input registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            de_in  <= 1'b0;
            fld_in <= 1'b0;
        end else begin
            de_in  <= vid_de;
            fld_in <= vid_fld;
        end
    end

    // The previous samples count only from the first sample after reset on,
    // so a reset released mid-line or in field 2 shows no edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            de_last  <= 1'b0;
            fld_last <= 1'b0;
            warm     <= '0;
        end else begin
            de_last  <= de_in;
            fld_last <= fld_in;
            warm     <= {warm[0], 1'b1};
        end
    end

    assign line_start = warm[1] & de_in & ~de_last;
    assign line_end   = warm[1] & ~de_in & de_last & line_open;
    assign field_edge = warm[1] & (fld_in ^ fld_last);

    // line and field state
    assign line_live = line_start ? field_seen : line_open;
    assign slot      = de_in & (phase == 2'd0);
    assign due       = slot & line_live & ~field_edge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase      <= '0;
            field_seen <= 1'b0;
            need_line0 <= 1'b1;
            owed_first <= '0;
            line_open  <= 1'b0;
            in_line    <= 1'b0;
        end else begin
            phase <= de_in ? phase + 2'd1 : 2'd0;

            if (field_edge) begin
                field_seen <= 1'b1;
            end

            if (field_edge) begin
                need_line0 <= 1'b1;
            end else if ((take && line_start) || drop_late) begin
                need_line0 <= 1'b0;
            end

            // Lines that started without their group 0: each first group that
            // arrives while one is owed belongs to such a line and is dropped.
            // The count holds at 3.
            if (field_edge) begin
                owed_first <= '0;
            end else if (starve_first && !drop_late) begin
                if (owed_first != 2'd3) begin
                    owed_first <= owed_first + 2'd1;
                end
            end else if (drop_late && !starve_first) begin
                owed_first <= owed_first - 2'd1;
            end

            // a field start ends the line in progress
            if (field_edge || !de_in) begin
                line_open <= 1'b0;
                in_line   <= 1'b0;
            end else begin
                if (line_start) begin
                    line_open <= field_seen;
                end
                if (due) begin
                    in_line <= take;
                end
            end
        end
    end

    // FIFO head
    assign head_line0    = fifo_rd_data[113];
    assign head_first    = fifo_rd_data[112];
    assign head_proper   = ~fifo_rd_empty & head_first & (head_line0 | ~need_line0);
    assign head_first_ok = head_proper & (owed_first == 2'd0);
    assign drop_late     = ~in_line & head_proper & (owed_first != 2'd0);

    // Group 0 of a line must be a proper first group, every later group must
    // not be one. A line that misses a group shows key 0 to its end.
    assign take = due & (line_start ? head_first_ok : (in_line & ~fifo_rd_empty & ~head_first));

    assign starve_first = due & line_start & ~take;
    assign discard      = ~in_line & ~fifo_rd_empty & ~head_first_ok;
    assign fifo_rd_en = take | discard;

    // group register
    clock_gate u_group_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (test_mode),
        .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
        group_keys  <= fifo_rd_data[111:80];
        group_fills <= fifo_rd_data[79:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_ok      <= 1'b0;
            de_delayed    <= 1'b0;
            phase_delayed <= '0;
        end else begin
            if (slot) begin
                group_ok <= take;
            end else if (!de_in) begin
                group_ok <= 1'b0;
            end
            de_delayed    <= de_in;
            phase_delayed <= phase;
        end
    end

    // pixel select
    clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (de_delayed),
        .test_enable (test_mode),
        .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
        pixel_key  <= group_keys[8 * phase_delayed +: 8];
        pixel_fill <= group_fills[20 * phase_delayed +: 20];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
        end else begin
            pixel_valid <= de_delayed & group_ok;
        end
    end

    // The interface puts pixel 0 four edges after the first vid_de sample, one
    // more than input, group, pixel and output registers give. The staging
    // register fills that edge and gives the route to the pads a whole cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pad_key  <= '0;
            pad_fill <= {BLACK_Y, BLACK_CHROMA};
            vid_key  <= '0;
            vid_fill <= {BLACK_Y, BLACK_CHROMA};
        end else begin
            pad_key  <= pixel_valid ? {pixel_key, pixel_key[7:6]} : 10'd0;
            pad_fill <= pixel_valid ? pixel_fill : {BLACK_Y, BLACK_CHROMA};
            vid_key  <= pad_key;
            vid_fill <= pad_fill;
        end
    end

    // The field bit is settled one cycle before its toggle flips, so that its
    // own synchronizer has passed it by the time the core sees the event.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_bit       <= 1'b0;
            field_pending   <= 1'b0;
            field_toggle    <= 1'b0;
            line_end_toggle <= 1'b0;
            underrun_toggle <= 1'b0;
        end else begin
            if (field_edge) begin
                field_bit <= fld_in;
            end
            field_pending   <= field_edge;
            field_toggle    <= field_toggle ^ field_pending;
            line_end_toggle <= line_end_toggle ^ line_end;
            underrun_toggle <= underrun_toggle ^ (due & ~take);
        end
    end

endmodule
