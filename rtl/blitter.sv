// Blitter: composes one line at a time into the line buffer that the output
// stage is not reading. Four tile walkers, one a layer, run ahead of the
// compositor and share the descriptor port, the cache lookup port and the
// bank read port. The compositor takes one group of one layer a cycle, layer
// by layer over blocks of two groups, and writes each group once.

module blitter #(
    parameter int  SLOT_BITS = 5,
    localparam int ADDR_BITS = SLOT_BITS + 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic                 cfg_wr_valid,
    input  logic [1:0]           cfg_wr_target,
    input  logic [6:0]           cfg_wr_index,
    input  logic [47:0]          cfg_wr_data,
    input  logic                 commit_apply,
    input  logic                 ev_line_end,
    input  logic                 ev_field_start,
    input  logic                 ev_field_bit,
    output logic                 desc_rd_valid,
    output logic [5:0]           desc_rd_addr,
    input  logic                 desc_rd_ready,
    input  logic                 desc_data_valid,
    input  logic [63:0]          outline_rd_data,
    input  logic                 outline_wr_valid,
    input  logic [8:0]           outline_wr_addr,
    input  logic [63:0]          outline_wr_data,
    output logic                 lookup_valid,
    output logic [21:0]          lookup_key,
    output logic                 lookup_prefetch,
    input  logic                 result_valid,
    input  logic                 result_hit,
    input  logic [SLOT_BITS-1:0] result_slot,
    output logic                 line_start,
    output logic [7:0]           bank_rd_valid,
    output logic [ADDR_BITS-1:0] bank_rd_addr,
    input  logic [7:0]           bank_rd_ready,
    input  logic [2:0]           channel_valid,
    input  logic [63:0]          channel_data [3],
    output logic                 lb_wr_valid,
    output logic                 lb_wr_buffer,
    output logic [8:0]           lb_wr_addr,
    output logic [63:0]          lb_wr_data,
    output logic                 show_valid,
    output logic                 show_buffer,
    output logic [8:0]           show_count,
    output logic                 blit_underrun,
    output logic [11:0]          compose_cycles
);

    // settings
    logic [10:0] y_top [4];
    logic [7:0]  size [4];
    logic [7:0]  alpha [4];
    logic [3:0]  fill [4];
    logic        enable [4];
    logic [5:0]  count [4];
    logic [4:0]  entry_index [4];
    logic [5:0]  entry_code [4];
    logic [12:0] entry_x_q [4];
    logic [63:0] code_blank;
    logic        descriptor_write;
    logic [5:0]  descriptor_code;
    logic        descriptor_blank;

    // lines and fields
    logic        started;
    logic        field_bit;
    logic [9:0]  line_number;
    logic [9:0]  field_lines;
    logic [9:0]  previous_lines;
    logic        auto_show;
    logic [8:0]  written;
    logic [9:0]  written_now;
    logic        complete_now;
    logic        line_end;
    logic        show_again;
    logic        handover;
    logic        restart;
    logic [11:0] elapsed;

    // line context
    logic        context_start;
    logic [10:0] frame;
    logic [10:0] ahead_line;
    logic        ahead_wrap;
    logic        ahead_turn;
    logic [3:0]  ahead_head;
    logic        line_first;
    logic [10:0] last_frame;
    logic [3:0]  layer_behind;
    logic [11:0] ahead_frame;
    logic [3:0]  line_active;
    logic [2:0]  line_tile_row [4];
    logic [4:0]  line_row [4];
    logic [3:0]  ahead_active;
    logic [2:0]  ahead_tile_row [4];

    // schedule
    logic        running;
    logic [3:0]  layers;
    logic [7:0]  block;
    logic [1:0]  layer;
    logic        half;
    logic [1:0]  first_layer;
    logic [1:0]  last_layer;
    logic [1:0]  next_layer;
    logic [1:0]  start_layer;
    logic        blank;
    logic        issue;
    logic        issue_final;
    logic [3:0]  walker_pass;
    logic [3:0]  scheduled;
    logic        select_valid;
    logic        select_final;
    logic        select_blank;
    logic [1:0]  select_layer;
    logic        select_first;
    logic        select_last;
    logic [8:0]  select_group;
    logic        select_clk;
    logic [3:0]  walker_final;
    logic [63:0] walker_coverage [4];

    // descriptor port and ink span
    logic [3:0]  desc_request;
    logic [5:0]  desc_code [4];
    logic [3:0]  desc_grant;
    logic [1:0]  desc_layer;
    logic [1:0]  desc_turn;
    logic        desc_free;
    logic        desc_any;
    logic [1:0]  desc_winner;
    logic [2:0]  desc_tag_valid;
    logic [1:0]  desc_tag_layer [3];
    logic [7:0]  desc_tag_size;
    logic        ink_take;
    logic        ink_ready;
    logic [1:0]  ink_layer;
    logic [7:0]  ink_low;
    logic [7:0]  ink_last;
    logic        ink_blank;
    logic [7:0]  ink_high;
    logic        ink_clk;

    // lookup port
    logic [2:0]  walker_lookup_request [4];
    logic [21:0] walker_lookup_key [4][3];
    logic [2:0]  walker_lookup_grant [4];
    logic [1:0]  walker_result_valid [4];
    logic [7:0]  demand_request;
    logic [3:0]  ahead_request;
    logic [2:0]  demand_turn;
    logic [2:0]  demand_winner;
    logic [1:0]  ahead_winner;
    logic        demand_any;
    logic        ahead_any;
    logic [2:0]  lookup_lane;
    logic        answer_pending;
    logic [2:0]  answer_lane;
    logic        lookup_clk;

    // bank read port
    logic [1:0]           walker_read_request [4];
    logic [2:0]           walker_read_bank [4][2];
    logic [ADDR_BITS-1:0] walker_read_addr [4][2];
    logic [1:0]           walker_read_zero [4];
    logic [1:0]           walker_read_grant [4];
    logic [1:0]           walker_return_valid [4];
    logic [7:0]           read_request;
    logic [2:0]           read_turn;
    logic [2:0]           read_winner;
    logic                 read_any;
    logic                 issue_valid;
    logic [2:0]           issue_bank;
    logic                 issue_zero;
    logic [2:0]           issue_lane;
    logic                 issue_go;
    logic                 issue_free;
    logic                 issue_clk;
    logic [3:0]           return_tag_valid;
    logic [2:0]           return_tag_lane [4];
    logic [63:0]          return_data;

    blit_settings u_settings (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .cfg_wr_valid  (cfg_wr_valid),
        .cfg_wr_target (cfg_wr_target),
        .cfg_wr_index  (cfg_wr_index),
        .cfg_wr_data   (cfg_wr_data),
        .commit_apply  (commit_apply),
        .y_top         (y_top),
        .size          (size),
        .alpha         (alpha),
        .fill          (fill),
        .enable        (enable),
        .count         (count),
        .entry_index   (entry_index),
        .entry_code    (entry_code),
        .entry_x_q     (entry_x_q)
    );

    // lines and fields
    assign written_now  = {1'b0, written} + {9'b0, lb_wr_valid};
    assign complete_now = lb_wr_valid && lb_wr_addr == 9'd479;
    assign line_end     = started && ev_line_end && !ev_field_start;
    // A line end that finds line 0 unfinished comes after pixel line 0 has started without
    // it. Line 1 is then handed over in the next cycle with no group written, so that the
    // pixel side and the blitter agree on the line again and line 2 is composed in time.
    assign handover     = line_end || (auto_show && complete_now && !ev_field_start) || (show_again && !ev_field_start);
    assign restart      = ev_field_start || handover;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started        <= 1'b0;
            field_bit      <= 1'b0;
            line_number    <= '0;
            field_lines    <= '0;
            previous_lines <= '0;
            auto_show      <= 1'b0;
            lb_wr_buffer   <= 1'b0;
            show_valid     <= 1'b0;
            show_buffer    <= 1'b0;
            show_count     <= '0;
            blit_underrun  <= 1'b0;
            line_start     <= 1'b0;
            show_again     <= 1'b0;
        end else begin
            line_start    <= restart;
            show_valid    <= handover;
            show_again    <= line_end && auto_show;
            // A line end in the very cycle of line 0's last write still finds it not
            // handed over, and line 1 goes out empty as for an unfinished line 0.
            blit_underrun <= line_end && (written_now != 10'd480 || auto_show);

            if (ev_field_start) begin
                started        <= 1'b1;
                field_bit      <= ev_field_bit;
                line_number    <= '0;
                field_lines    <= '0;
                previous_lines <= field_lines;
                auto_show      <= 1'b1;
                lb_wr_buffer   <= ~show_buffer;
            end else if (handover) begin
                line_number  <= line_number + {9'b0, line_number != 10'd1023};
                auto_show    <= 1'b0;
                lb_wr_buffer <= ~lb_wr_buffer;
                show_buffer  <= lb_wr_buffer;
                show_count   <= written_now[8:0];
            end

            if (line_end) begin
                field_lines <= field_lines + {9'b0, field_lines != 10'd1023};
            end
        end
    end

    // groups written and cycles since the start of the line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written        <= '0;
            elapsed        <= '0;
            compose_cycles <= '0;
        end else begin
            if (restart) begin
                written <= '0;
                elapsed <= 12'd1;
            end else begin
                written <= written_now[8:0];
                elapsed <= elapsed + {11'b0, elapsed != 12'd4095};
            end

            if (complete_now) begin
                compose_cycles <= elapsed;
            end
        end
    end

    // line context: frame line, and the line eight field lines ahead, which
    // past the end of the field is in the next field with the other field bit.
    // Near the end of a field each layer keeps prefetching the field's last
    // line until it has reached its own state there, and only then turns to
    // tile row 0 of the next field, because a set cannot hold three tile rows
    // of a layer at once. Each layer turns on its own, so a layer that enters
    // late never holds back another layer's prefetch. The line's place in each
    // layer and the line ahead are registered in the line_start cycle and the
    // walkers start one cycle later, to keep the adders off one path.
    assign frame      = {line_number, field_bit};
    assign ahead_line = {1'b0, line_number} + 11'd8;
    assign ahead_wrap = ahead_line >= {1'b0, previous_lines};
    assign ahead_turn = ahead_wrap && previous_lines != 10'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_start <= 1'b0;
            ahead_frame   <= '0;
            ahead_head    <= '0;
            line_first    <= 1'b0;
            last_frame    <= '0;
        end else begin
            context_start <= line_start && !restart;
            if (restart) begin
                line_first <= ev_field_start;
            end
            if (ev_field_start) begin
                last_frame <= {field_lines - 10'd1, ev_field_bit};
            end
            if (line_start) begin
                if (ahead_turn) begin
                    ahead_frame <= {1'b0, last_frame};
                end else begin
                    ahead_frame <= {ahead_wrap ? ahead_line - {1'b0, previous_lines} : ahead_line, field_bit ^ ahead_wrap};
                end
                ahead_head <= {4{ahead_turn}} & ~layer_behind;
            end
        end
    end

    for (genvar index = 0; index < 4; index++) begin : g_context
        logic signed [12:0] rho;
        logic signed [12:0] ahead_rho;
        logic signed [12:0] last_rho;
        logic               shown;
        logic               in_layer;
        logic               ahead_shown;
        logic               head_shown;
        logic               head_prefetch;
        logic               active;
        logic [7:0]         position;
        logic [3:0]         previous_state;
        logic [3:0]         last_state;

        assign rho       = $signed({2'b00, frame}) - $signed({2'b00, y_top[index]});
        assign ahead_rho = $signed({1'b0, ahead_frame}) - $signed({2'b00, y_top[index]});
        assign last_rho  = $signed({2'b00, last_frame}) - $signed({2'b00, y_top[index]});

        assign shown       = enable[index] && count[index] != 6'd0;
        assign in_layer    = shown && rho >= 13'sd0 && rho < $signed({5'b0, size[index]});
        assign ahead_shown = shown && ahead_rho >= 13'sd0 && ahead_rho < $signed({5'b0, size[index]});

        // the next field's lines 0 to 7 are frame lines 2k + !field_bit
        assign head_shown = shown && y_top[index] <= 11'd14 + {10'b0, !field_bit}
                         && {7'b0, y_top[index][0] ^ !field_bit} < size[index];

        // state on a line: tile row r as {0, r}, 4'b1000 above the layer, 4'b1001 below it
        // Line 0 compares the layer's top with the last line instead, because the
        // registered last state may still be the previous field's. Line 0 turns
        // only in fields of at most 8 lines, so that last frame line is below 16.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                active         <= 1'b0;
                position       <= '0;
                head_prefetch  <= 1'b0;
                previous_state <= 4'b1000;
                last_state     <= 4'b1000;
            end else begin
                last_state <= (last_rho >= 13'sd0 && last_rho < $signed({5'b0, size[index]}))
                            ? {1'b0, last_rho[7:5]} : {3'b100, !last_rho[12]};
                if (line_start) begin
                    active        <= in_layer;
                    position      <= rho[7:0];
                    head_prefetch <= head_shown && !(in_layer && rho[7:5] == 3'd0);
                end
                if (ev_field_start) begin
                    previous_state <= 4'b1000;
                end else if (handover) begin
                    previous_state <= in_layer ? {1'b0, rho[7:5]} : {3'b100, !rho[12]};
                end
            end
        end

        assign layer_behind[index] = shown && (line_first ? y_top[index][10:4] == 7'd0 && y_top[index][3:0] <= last_frame[3:0]
                                                          : previous_state != last_state);

        assign line_active[index]    = active;
        assign line_tile_row[index]  = position[7:5];
        assign line_row[index]       = position[4:0];
        assign ahead_tile_row[index] = ahead_head[index] ? 3'd0 : ahead_rho[7:5];
        assign ahead_active[index]   = ahead_head[index] ? head_prefetch
                                                  : ahead_shown && (!active || ahead_rho[7:5] != position[7:5]);
    end

    // Codes whose descriptor has no words, taken from the host's writes to the
    // descriptor words, so that a walker passes over such an entry without
    // reading its descriptor. A code not yet written reads its descriptor.
    // The write is registered first, so that the 64 bits do not load the
    // parser's write strobe, which the host link reset clears.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_write <= 1'b0;
            descriptor_code  <= '0;
            descriptor_blank <= 1'b0;
        end else begin
            descriptor_write <= outline_wr_valid && outline_wr_addr[8:6] == 3'd0;
            descriptor_code  <= outline_wr_addr[5:0];
            descriptor_blank <= outline_wr_data[17:9] == 9'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_blank <= '0;
        end else if (descriptor_write) begin
            code_blank[descriptor_code] <= descriptor_blank;
        end
    end

    // walkers
    for (genvar index = 0; index < 4; index++) begin : g_walker
        blit_walker #(.SLOT_BITS(SLOT_BITS)) u_walker (
            .clk            (clk),
            .rst_n          (rst_n),
            .test_mode      (test_mode),
            .flush          (restart),
            .start          (context_start),
            .line_active    (line_active[index]),
            .line_tile_row  (line_tile_row[index]),
            .line_row       (line_row[index]),
            .ahead_active   (ahead_active[index]),
            .ahead_tile_row (ahead_tile_row[index]),
            .size           (size[index]),
            .count          (count[index]),
            .entry_index    (entry_index[index]),
            .entry_code     (entry_code[index]),
            .entry_x_q      (entry_x_q[index]),
            .entry_blank    (code_blank[entry_code[index]]),
            .desc_request   (desc_request[index]),
            .desc_code      (desc_code[index]),
            .desc_grant     (desc_grant[index]),
            .ink_valid      (ink_ready && ink_layer == 2'(index)),
            .ink_low        (ink_low),
            .ink_high       (ink_high),
            .ink_blank      (ink_blank),
            .lookup_request (walker_lookup_request[index]),
            .lookup_key     (walker_lookup_key[index]),
            .lookup_grant   (walker_lookup_grant[index]),
            .result_valid   (walker_result_valid[index]),
            .result_hit     (result_hit),
            .result_slot    (result_slot),
            .read_request   (walker_read_request[index]),
            .read_bank      (walker_read_bank[index]),
            .read_addr      (walker_read_addr[index]),
            .read_zero      (walker_read_zero[index]),
            .read_grant     (walker_read_grant[index]),
            .return_valid   (walker_return_valid[index]),
            .return_data    (return_data),
            .scheduled      (scheduled[index]),
            .pass           (walker_pass[index]),
            .pass_final     (walker_final[index]),
            .coverage       (walker_coverage[index])
        );
    end

    // schedule: for each block of two groups, each active layer from the
    // bottom, both groups of the block; with no active layer, blank groups
    always_comb begin
        first_layer = 2'd0;
        last_layer  = 2'd0;
        next_layer  = 2'd0;
        start_layer = 2'd0;
        for (int index = 3; index >= 0; index--) begin
            if (layers[index]) begin
                first_layer = 2'(index);
            end
            if (line_active[index]) begin
                start_layer = 2'(index);
            end
            if (layers[index] && 2'(index) > layer) begin
                next_layer = 2'(index);
            end
        end
        for (int index = 0; index < 4; index++) begin
            if (layers[index]) begin
                last_layer = 2'(index);
            end
        end
    end

    // each walker issues its own pass when scheduled, to keep the lanes' pass
    // control local; the schedule follows the OR of them
    assign blank       = layers == 4'd0;
    assign scheduled   = (running && !blank) ? 4'(1 << layer) : 4'd0;
    assign issue       = (running && blank) || walker_pass != 4'd0;
    assign issue_final = blank || (walker_pass & walker_final) != 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            layers  <= '0;
            block   <= '0;
            layer   <= '0;
            half    <= 1'b0;
        end else if (restart) begin
            running <= 1'b0;
        end else if (context_start) begin
            running <= 1'b1;
            layers  <= line_active;
            block   <= '0;
            layer   <= start_layer;
            half    <= 1'b0;
        end else if (issue && issue_final) begin
            half <= !half;
            if (half) begin
                if (layer == last_layer) begin
                    layer   <= first_layer;
                    block   <= block + 8'd1;
                    running <= block != 8'd239;
                end else begin
                    layer <= next_layer;
                end
            end
        end
    end

    // the walkers give the coverage of a pass in the cycle after it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
        end else if (restart) begin
            select_valid <= 1'b0;
        end else begin
            select_valid <= issue;
        end
    end

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (test_mode),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        select_final <= issue_final;
        select_blank <= blank;
        select_layer <= layer;
        select_first <= blank || layer == first_layer;
        select_last  <= blank || layer == last_layer;
        select_group <= {block, half};
    end

    blit_compositor u_compositor (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .flush         (restart),
        .pass_valid    (select_valid),
        .pass_final    (select_final),
        .pass_coverage (select_blank ? 64'd0 : walker_coverage[select_layer]),
        .pass_layer    (select_layer),
        .pass_first    (select_first),
        .pass_last     (select_last),
        .pass_group    (select_group),
        .alpha         (alpha),
        .fill          (fill),
        .lb_wr_valid   (lb_wr_valid),
        .lb_wr_addr    (lb_wr_addr),
        .lb_wr_data    (lb_wr_data)
    );

    // descriptor reads, one walker at a time in turn
    always_comb begin
        desc_any    = 1'b0;
        desc_winner = 2'd0;
        for (int offset = 3; offset >= 0; offset--) begin
            if (desc_request[2'(desc_turn + 2'(offset))]) begin
                desc_any    = 1'b1;
                desc_winner = 2'(desc_turn + 2'(offset));
            end
        end
    end

    assign desc_free  = !desc_rd_valid || desc_rd_ready;
    assign desc_grant = (desc_free && desc_any) ? 4'(1 << desc_winner) : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_rd_valid  <= 1'b0;
            desc_rd_addr   <= '0;
            desc_layer     <= '0;
            desc_turn      <= '0;
            desc_tag_valid <= '0;
            desc_tag_layer <= '{default: '0};
            desc_tag_size  <= '0;
        end else if (restart) begin
            desc_rd_valid  <= 1'b0;
            desc_tag_valid <= '0;
        end else begin
            if (desc_free) begin
                desc_rd_valid <= desc_any;
            end
            if (desc_free && desc_any) begin
                desc_rd_addr <= desc_code[desc_winner];
                desc_layer   <= desc_winner;
                desc_turn    <= desc_winner + 2'd1;
            end
            desc_tag_valid    <= {desc_tag_valid[1:0], desc_rd_valid && desc_rd_ready};
            desc_tag_layer[0] <= desc_layer;
            desc_tag_layer[1] <= desc_tag_layer[0];
            desc_tag_layer[2] <= desc_tag_layer[1];
            desc_tag_size     <= size[desc_tag_layer[1]];
        end
    end

    // ink span in glyph pixels: (ink_min * size) >> 12 to ((ink_max * size) >> 12) + 1
    assign ink_take = desc_tag_valid[2] && desc_data_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ink_ready <= 1'b0;
        end else if (restart) begin
            ink_ready <= 1'b0;
        end else begin
            ink_ready <= ink_take;
        end
    end

    clock_gate u_ink_gate (
        .clk         (clk),
        .enable      (ink_take),
        .test_enable (test_mode),
        .gated_clk   (ink_clk)
    );

    always_ff @(posedge ink_clk) begin
        ink_low   <= 8'((20'(outline_rd_data[29:18]) * 20'(desc_tag_size)) >> 12);
        ink_last  <= 8'((20'(outline_rd_data[41:30]) * 20'(desc_tag_size)) >> 12);
        ink_blank <= outline_rd_data[17:9] == 9'd0;
        ink_layer <= desc_tag_layer[2];
    end

    assign ink_high = ink_last + 8'd1;

    // cache lookups: the lanes' own lines first, then prefetches
    for (genvar index = 0; index < 4; index++) begin : g_lookup
        assign demand_request[2*index +: 2] = walker_lookup_request[index][1:0];
        assign ahead_request[index]         = walker_lookup_request[index][2];
        assign walker_lookup_grant[index][0] = demand_any && demand_winner == 3'(2 * index);
        assign walker_lookup_grant[index][1] = demand_any && demand_winner == 3'(2 * index + 1);
        assign walker_lookup_grant[index][2] = !demand_any && ahead_any && ahead_winner == 2'(index);
        assign walker_result_valid[index][0] = answer_pending && result_valid && answer_lane == 3'(2 * index);
        assign walker_result_valid[index][1] = answer_pending && result_valid && answer_lane == 3'(2 * index + 1);
    end

    always_comb begin
        demand_any    = 1'b0;
        demand_winner = 3'd0;
        for (int offset = 7; offset >= 0; offset--) begin
            if (demand_request[3'(demand_turn + 3'(offset))]) begin
                demand_any    = 1'b1;
                demand_winner = 3'(demand_turn + 3'(offset));
            end
        end
        ahead_any    = 1'b0;
        ahead_winner = 2'd0;
        for (int index = 3; index >= 0; index--) begin
            if (ahead_request[index]) begin
                ahead_any    = 1'b1;
                ahead_winner = 2'(index);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid    <= 1'b0;
            lookup_prefetch <= 1'b0;
            lookup_lane     <= '0;
            demand_turn     <= '0;
            answer_pending  <= 1'b0;
            answer_lane     <= '0;
        end else if (restart) begin
            lookup_valid   <= 1'b0;
            answer_pending <= 1'b0;
        end else begin
            lookup_valid    <= demand_any || ahead_any;
            lookup_prefetch <= !demand_any;
            lookup_lane     <= demand_winner;
            if (demand_any) begin
                demand_turn <= demand_winner + 3'd1;
            end
            answer_pending <= lookup_valid && !lookup_prefetch;
            answer_lane    <= lookup_lane;
        end
    end

    clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (demand_any || ahead_any),
        .test_enable (test_mode),
        .gated_clk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
        if (demand_any) begin
            lookup_key <= walker_lookup_key[demand_winner[2:1]][{1'b0, demand_winner[0]}];
        end else begin
            lookup_key <= walker_lookup_key[ahead_winner][2];
        end
    end

    // bank reads: one a cycle over all banks; a miss reads as a zero word
    // that travels the same four-cycle path to keep the lane's words in order
    for (genvar index = 0; index < 4; index++) begin : g_read
        assign read_request[2*index +: 2]   = walker_read_request[index];
        assign walker_read_grant[index][0]  = issue_free && read_any && read_winner == 3'(2 * index);
        assign walker_read_grant[index][1]  = issue_free && read_any && read_winner == 3'(2 * index + 1);
        assign walker_return_valid[index][0] = return_tag_valid[3] && return_tag_lane[3] == 3'(2 * index);
        assign walker_return_valid[index][1] = return_tag_valid[3] && return_tag_lane[3] == 3'(2 * index + 1);
    end

    always_comb begin
        read_any    = 1'b0;
        read_winner = 3'd0;
        for (int offset = 7; offset >= 0; offset--) begin
            if (read_request[3'(read_turn + 3'(offset))]) begin
                read_any    = 1'b1;
                read_winner = 3'(read_turn + 3'(offset));
            end
        end
    end

    assign issue_go      = issue_valid && (issue_zero || bank_rd_ready[issue_bank]);
    assign issue_free    = !issue_valid || issue_go;
    assign bank_rd_valid = (issue_valid && !issue_zero) ? (8'(1 << issue_bank) & bank_rd_ready) : 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid      <= 1'b0;
            issue_bank       <= '0;
            issue_zero       <= 1'b0;
            issue_lane       <= '0;
            read_turn        <= '0;
            return_tag_valid <= '0;
            return_tag_lane  <= '{default: '0};
        end else if (restart) begin
            issue_valid      <= 1'b0;
            return_tag_valid <= '0;
        end else begin
            if (issue_free) begin
                issue_valid <= read_any;
            end
            if (issue_free && read_any) begin
                issue_bank <= walker_read_bank[read_winner[2:1]][read_winner[0]];
                issue_zero <= walker_read_zero[read_winner[2:1]][read_winner[0]];
                issue_lane <= read_winner;
                read_turn  <= read_winner + 3'd1;
            end
            return_tag_valid   <= {return_tag_valid[2:0], issue_go};
            return_tag_lane[0] <= issue_lane;
            return_tag_lane[1] <= return_tag_lane[0];
            return_tag_lane[2] <= return_tag_lane[1];
            return_tag_lane[3] <= return_tag_lane[2];
        end
    end

    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_free && read_any),
        .test_enable (test_mode),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        bank_rd_addr <= walker_read_addr[read_winner[2:1]][read_winner[0]];
    end

    // The channel registers hold zero in cycles without a read, so the three
    // buses are simply ORed; a zero word returns with no channel active.
    assign return_data = channel_data[0] | channel_data[1] | channel_data[2];

endmodule
