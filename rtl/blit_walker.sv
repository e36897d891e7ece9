// Tile walker of one layer. Its glyph stage reads each string entry and its
// descriptor, clips the ink span to the screen and hands the glyph to one of
// two lanes, so that two glyphs with ink on one group are drawn in one pass.
// While a glyph of the line waits for its ink or for a lane, a queue already
// reads the next entries and asks for their descriptors one after another, so
// narrow glyphs side by side reach the lanes as fast as the passes take them.
// An entry whose descriptor has no words or whose x is past the screen is
// passed over as it is read, without its descriptor. Strings rise in x, so no
// entry still to come has ink left of the x of the entry being read, and the
// lanes run ahead up to that x without waiting for the rest of the string.
// After the last entry of
// the line it walks the string again for the line eight field lines ahead and
// looks up those tiles as prefetches.

module blit_walker #(
    parameter int  SLOT_BITS = 5,
    localparam int ADDR_BITS = SLOT_BITS + 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic                 flush,
    input  logic                 start,
    input  logic                 line_active,
    input  logic [2:0]           line_tile_row,
    input  logic [4:0]           line_row,
    input  logic                 ahead_active,
    input  logic [2:0]           ahead_tile_row,
    input  logic [7:0]           size,
    input  logic [5:0]           count,
    output logic [4:0]           entry_index,
    input  logic [5:0]           entry_code,
    input  logic [12:0]          entry_x_q,
    input  logic                 entry_blank,
    output logic                 desc_request,
    output logic [5:0]           desc_code,
    input  logic                 desc_grant,
    input  logic                 ink_valid,
    input  logic [7:0]           ink_low,
    input  logic [7:0]           ink_high,
    input  logic                 ink_blank,
    output logic [2:0]           lookup_request,
    output logic [21:0]          lookup_key [3],
    input  logic [2:0]           lookup_grant,
    input  logic [1:0]           result_valid,
    input  logic                 result_hit,
    input  logic [SLOT_BITS-1:0] result_slot,
    output logic [1:0]           read_request,
    output logic [2:0]           read_bank [2],
    output logic [ADDR_BITS-1:0] read_addr [2],
    output logic [1:0]           read_zero,
    input  logic [1:0]           read_grant,
    input  logic [1:0]           return_valid,
    input  logic [63:0]          return_data,
    input  logic                 scheduled,
    output logic                 pass,
    output logic                 pass_final,
    output logic [63:0]          coverage
);

    typedef enum logic [2:0] {
        IDLE,
        ENTRY,
        REQUEST,
        INK,
        PUSH,
        PREFETCH
    } stage_t;

    stage_t      stage;
    logic        ahead;
    logic        records_done;
    logic        records_clear;
    logic        x0_taken;
    logic        context_ahead;
    logic [2:0]  context_tile_row;
    logic [4:0]  context_row;
    logic [2:0]  context_ahead_row;
    logic [5:0]  index;
    logic [5:0]  glyph_code;
    logic [10:0] glyph_x0;
    logic [1:0]  glyph_phase;
    logic [4:0]  glyph_first_word;
    logic [4:0]  glyph_last_word;
    logic [10:0] glyph_start;
    logic [10:0] glyph_end;
    logic [2:0]  column;
    logic [10:0] lane_end [2];
    logic        lane_choice;
    logic        next_entry;
    logic        entry_clk;
    logic        ink_clk;
    logic signed [11:0] room;
    logic [7:0]  clipped;
    logic        empty;
    logic [8:0]  group;
    logic [1:0]  push_valid;
    logic [1:0]  push_ready;
    logic [1:0]  lane_ready;
    logic [1:0]  lane_hold;
    logic [31:0] lane_coverage [2];

    // entries of the line read ahead, oldest at queue_head
    localparam int QUEUE_DEPTH = 4;
    localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

    logic [QUEUE_BITS-1:0] queue_head;
    logic [QUEUE_BITS:0]   queue_loaded;
    logic [QUEUE_BITS:0]   queue_asked;
    logic [QUEUE_BITS:0]   queue_inked;
    logic [QUEUE_BITS-1:0] load_slot;
    logic [QUEUE_BITS-1:0] ask_slot;
    logic [QUEUE_BITS-1:0] take_slot;
    logic [QUEUE_BITS-1:0] held_slot;
    logic                  first_glyph;
    logic                  entry_skip;
    logic                  follow_read;
    logic                  follow_load;
    logic                  follow_ask;
    logic                  follow_take;
    logic                  follow_move;
    logic                  head_asked;
    logic                  head_inked;
    logic                  glyph_waiting;
    logic [5:0]            queue_code  [QUEUE_DEPTH];
    logic [10:0]           queue_x0    [QUEUE_DEPTH];
    logic [1:0]            queue_phase [QUEUE_DEPTH];
    logic [7:0]            queue_low   [QUEUE_DEPTH];
    logic [7:0]            queue_high  [QUEUE_DEPTH];
    logic                  queue_blank [QUEUE_DEPTH];
    logic                  held_ink;
    logic                  ink_here;
    logic [7:0]            use_low;
    logic [7:0]            use_high;
    logic                  use_blank;

    // line context, taken at the start of each line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_ahead     <= 1'b0;
            context_tile_row  <= '0;
            context_row       <= '0;
            context_ahead_row <= '0;
        end else if (start) begin
            context_ahead     <= ahead_active;
            context_tile_row  <= line_tile_row;
            context_row       <= line_row;
            context_ahead_row <= ahead_tile_row;
        end
    end

    // A glyph whose ink came while it was queued finds it in its queue slot;
    // any other takes it from the port as it arrives.
    assign ink_here  = held_ink || ink_valid;
    assign use_low   = held_ink ? queue_low[held_slot] : ink_low;
    assign use_high  = held_ink ? queue_high[held_slot] : ink_high;
    assign use_blank = held_ink ? queue_blank[held_slot] : ink_blank;

    // ink span on screen: pixels x0 + first to x0 + last, at most pixel 1919
    assign room    = 12'sd1919 - $signed({1'b0, glyph_x0});
    assign clipped = (room < $signed({4'b0, use_high})) ? room[7:0] : use_high;
    assign empty   = use_blank || room < $signed({4'b0, use_low}) || use_low > use_high;

    assign next_entry = (stage == INK && ink_here && empty)
                     || (stage == PUSH && push_valid != 2'b00)
                     || (stage == PREFETCH && lookup_grant[2] && column == glyph_last_word[4:2]);

    // An entry at x 1920 or beyond has no pixel on screen, whatever its ink.
    assign entry_skip = entry_blank || entry_x_q[12:9] == 4'b1111;

    // The queue reads the entries after this glyph of the line while it waits
    // for its ink or for a lane, and asks for their descriptors in order behind
    // its own. Descriptors come back in that order, so an ink that arrives
    // while the glyph is not waiting for its own belongs to the oldest queued
    // entry still without one. The line's first glyph waits for its ink alone:
    // the line's first pass waits for its words, and the next glyph's lookup and
    // reads would otherwise take the ports first and cost that pass a cycle.
    assign load_slot     = queue_head + QUEUE_BITS'(queue_loaded);
    assign ask_slot      = queue_head + QUEUE_BITS'(queue_asked);
    assign take_slot     = queue_head + QUEUE_BITS'(queue_inked);
    assign glyph_waiting = stage == INK && !held_ink;

    assign follow_read = !ahead && queue_loaded != (QUEUE_BITS+1)'(QUEUE_DEPTH)
                      && (stage == PUSH || (stage == INK && !first_glyph))
                      && (queue_loaded != '0 || !next_entry)
                      && index < count && !index[5];
    assign follow_load = follow_read && !entry_skip;
    assign follow_ask  = queue_asked != queue_loaded && stage != REQUEST && desc_grant;
    assign follow_take = ink_valid && !glyph_waiting && queue_inked != queue_asked;
    assign follow_move = next_entry && queue_loaded != '0;

    // the head entry has its descriptor asked for, or its ink, by this cycle's end
    assign head_asked = queue_asked != '0 || follow_ask;
    assign head_inked = queue_inked != '0 || follow_take;

    // the lane whose last glyph ends first takes the next one
    assign lane_choice = lane_end[1] < lane_end[0];

    // glyph stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage        <= IDLE;
            ahead        <= 1'b0;
            records_done <= 1'b0;
            index        <= '0;
            column       <= '0;
            lane_end[0]  <= '0;
            lane_end[1]  <= '0;
            held_ink     <= 1'b0;
            held_slot    <= '0;
            first_glyph  <= 1'b1;
            x0_taken     <= 1'b0;
        end else if (flush) begin
            stage        <= IDLE;
            records_done <= 1'b0;
            held_ink     <= 1'b0;
            x0_taken     <= 1'b0;
        end else if (start) begin
            stage        <= (line_active || ahead_active) ? ENTRY : IDLE;
            ahead        <= !line_active;
            records_done <= !line_active;
            index        <= '0;
            lane_end[0]  <= '0;
            lane_end[1]  <= '0;
            held_ink     <= 1'b0;
            first_glyph  <= 1'b1;
            x0_taken     <= 1'b0;
        end else begin
            case (stage)
                ENTRY: begin
                    x0_taken <= 1'b1;
                    if (index >= count || index[5]) begin
                        records_done <= 1'b1;
                        ahead        <= 1'b1;
                        index        <= '0;
                        stage        <= (!ahead && context_ahead) ? ENTRY : IDLE;
                    end else begin
                        index <= index + 6'd1;
                        if (!entry_skip) begin
                            stage <= REQUEST;
                        end
                    end
                end
                REQUEST: begin
                    if (desc_grant) begin
                        stage <= INK;
                    end
                end
                INK: begin
                    if (ink_here && !empty) begin
                        stage  <= ahead ? PREFETCH : PUSH;
                        column <= use_low[7:5];
                    end
                end
                PUSH: begin
                    if (push_valid != 2'b00) begin
                        lane_end[lane_choice] <= glyph_end + 11'd1;
                        first_glyph           <= 1'b0;
                    end
                end
                PREFETCH: begin
                    if (lookup_grant[2]) begin
                        column <= column + 3'd1;
                    end
                end
                default: begin
                end
            endcase

            if (follow_read) begin
                index <= index + 6'd1;
            end

            if (next_entry) begin
                held_ink  <= follow_move && head_inked;
                held_slot <= queue_head;
                if (!follow_move) begin
                    stage <= ENTRY;
                end else if (head_asked) begin
                    stage <= INK;
                end else begin
                    stage <= REQUEST;
                end
            end else if (stage == INK && ink_here) begin
                held_ink <= 1'b0;
            end
        end
    end

    // queue pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head   <= '0;
            queue_loaded <= '0;
            queue_asked  <= '0;
            queue_inked  <= '0;
        end else if (flush || start) begin
            queue_head   <= '0;
            queue_loaded <= '0;
            queue_asked  <= '0;
            queue_inked  <= '0;
        end else begin
            queue_head   <= queue_head + QUEUE_BITS'(follow_move);
            queue_loaded <= queue_loaded + (QUEUE_BITS+1)'(follow_load) - (QUEUE_BITS+1)'(follow_move);
            queue_asked  <= queue_asked + (QUEUE_BITS+1)'(follow_ask) - (QUEUE_BITS+1)'(follow_move && head_asked);
            queue_inked  <= queue_inked + (QUEUE_BITS+1)'(follow_take) - (QUEUE_BITS+1)'(follow_move && head_inked);
        end
    end

    // queue slots
    for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
        logic        slot_clk;
        logic        slot_ink_clk;
        logic [5:0]  code;
        logic [10:0] x0;
        logic [1:0]  phase;
        logic [7:0]  low;
        logic [7:0]  high;
        logic        blank;

        clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (follow_load && load_slot == QUEUE_BITS'(slot)),
            .test_enable (test_mode),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            code  <= entry_code;
            x0    <= entry_x_q[12:2];
            phase <= entry_x_q[1:0];
        end

        clock_gate u_slot_ink_gate (
            .clk         (clk),
            .enable      (follow_take && take_slot == QUEUE_BITS'(slot)),
            .test_enable (test_mode),
            .gated_clk   (slot_ink_clk)
        );

        always_ff @(posedge slot_ink_clk) begin
            low   <= ink_low;
            high  <= ink_high;
            blank <= ink_blank;
        end

        assign queue_code[slot]  = code;
        assign queue_x0[slot]    = x0;
        assign queue_phase[slot] = phase;
        assign queue_low[slot]   = low;
        assign queue_high[slot]  = high;
        assign queue_blank[slot] = blank;
    end

    // glyph registers: the entry, then its ink span
    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (stage == ENTRY || follow_move),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        if (follow_move) begin
            glyph_code  <= queue_code[queue_head];
            glyph_x0    <= queue_x0[queue_head];
            glyph_phase <= queue_phase[queue_head];
        end else begin
            glyph_code  <= entry_code;
            glyph_x0    <= entry_x_q[12:2];
            glyph_phase <= entry_x_q[1:0];
        end
    end

    clock_gate u_ink_gate (
        .clk         (clk),
        .enable      (stage == INK && ink_here),
        .test_enable (test_mode),
        .gated_clk   (ink_clk)
    );

    always_ff @(posedge ink_clk) begin
        glyph_first_word <= use_low[7:3];
        glyph_last_word  <= clipped[7:3];
        glyph_start      <= glyph_x0 + 11'(use_low);
        glyph_end        <= glyph_x0 + 11'(clipped);
    end

    assign entry_index  = index[4:0];
    assign desc_request = stage == REQUEST || queue_asked != queue_loaded;
    assign desc_code    = stage == REQUEST ? glyph_code : queue_code[ask_slot];

    // prefetch lookups of the line ahead
    assign lookup_request[2] = stage == PREFETCH;
    assign lookup_key[2]     = {glyph_code, size, glyph_phase, context_ahead_row, column};

    // No record can still start at or before a group left of the walker's x.
    // glyph_x0 holds the x of the entry being read, or of the last one read.
    assign records_clear = records_done || (x0_taken && group < glyph_x0[10:2]);

    // lanes
    assign push_valid[0] = stage == PUSH && !lane_choice && push_ready[0];
    assign push_valid[1] = stage == PUSH && lane_choice && push_ready[1];

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        blit_lane #(.SLOT_BITS(SLOT_BITS)) u_lane (
            .clk             (clk),
            .rst_n           (rst_n),
            .test_mode       (test_mode),
            .flush           (flush),
            .size            (size),
            .tile_row        (context_tile_row),
            .row             (context_row),
            .group           (group),
            .records_clear   (records_clear),
            .push_valid      (push_valid[lane]),
            .push_pending    (stage == PUSH && lane_choice == 1'(lane)),
            .push_code       (glyph_code),
            .push_phase      (glyph_phase),
            .push_first_word (glyph_first_word),
            .push_last_word  (glyph_last_word),
            .push_offset     (8'd3 - glyph_x0[7:0]),
            .push_start      (glyph_start),
            .push_end        (glyph_end),
            .push_ready      (push_ready[lane]),
            .lookup_request  (lookup_request[lane]),
            .lookup_key      (lookup_key[lane]),
            .lookup_grant    (lookup_grant[lane]),
            .result_valid    (result_valid[lane]),
            .result_hit      (result_hit),
            .result_slot     (result_slot),
            .read_request    (read_request[lane]),
            .read_bank       (read_bank[lane]),
            .read_addr       (read_addr[lane]),
            .read_zero       (read_zero[lane]),
            .read_grant      (read_grant[lane]),
            .return_valid    (return_valid[lane]),
            .return_data     (return_data),
            .pass            (pass),
            .pass_final      (pass_final),
            .pass_ready      (lane_ready[lane]),
            .pass_hold       (lane_hold[lane]),
            .coverage        (lane_coverage[lane])
        );
    end

    // A pass goes when the schedule is at this layer and both lanes are ready.
    // A lane that takes up a new glyph inside the group holds the group for one
    // more pass.
    assign pass       = scheduled && lane_ready[0] && lane_ready[1];
    assign pass_final = !(lane_hold[0] || lane_hold[1]);

    // coverage of both lanes, the cycle after the pass
    assign coverage = {lane_coverage[1], lane_coverage[0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group <= '0;
        end else if (flush) begin
            group <= '0;
        end else if (pass && pass_final) begin
            group <= group + 9'd1;
        end
    end

endmodule
