// One glyph lane of a tile walker. The lane takes glyph records from its own
// two-entry queue, looks up each tile of a record once and reads each word of
// the record's ink once, in order, running on into the next record. A glyph
// that the walker holds for a full queue has its first tile looked up already,
// so its words are asked for as soon as it is pushed. Up to four
// words are granted and not yet taken, in flight or waiting in a return
// buffer, so the words keep up with a pass every cycle. A pass takes the word
// that holds the group's last ink pixel and keeps the previous one, and the
// cycle after it selects the group's four bytes from the two, masked to the
// ink, so a group straddling two words or two tiles costs no extra cycle.

module blit_lane #(
    parameter int  SLOT_BITS = 5,
    localparam int ADDR_BITS = SLOT_BITS + 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 test_mode,
    input  logic                 flush,
    input  logic [7:0]           size,
    input  logic [2:0]           tile_row,
    input  logic [4:0]           row,
    input  logic [8:0]           group,
    input  logic                 records_clear,
    input  logic                 push_valid,
    input  logic                 push_pending,
    input  logic [5:0]           push_code,
    input  logic [1:0]           push_phase,
    input  logic [4:0]           push_first_word,
    input  logic [4:0]           push_last_word,
    input  logic [7:0]           push_offset,
    input  logic [10:0]          push_start,
    input  logic [10:0]          push_end,
    output logic                 push_ready,
    output logic                 lookup_request,
    output logic [21:0]          lookup_key,
    input  logic                 lookup_grant,
    input  logic                 result_valid,
    input  logic                 result_hit,
    input  logic [SLOT_BITS-1:0] result_slot,
    output logic                 read_request,
    output logic [2:0]           read_bank,
    output logic [ADDR_BITS-1:0] read_addr,
    output logic                 read_zero,
    input  logic                 read_grant,
    input  logic                 return_valid,
    input  logic [63:0]          return_data,
    input  logic                 pass,
    input  logic                 pass_final,
    output logic                 pass_ready,
    output logic                 pass_hold,
    output logic [31:0]          coverage
);

    // record queue: glyph code and phase, first and last ink word in the
    // glyph, the ink span on screen, and 3 - x0 modulo 256
    logic [5:0]  head_code;
    logic [1:0]  head_phase;
    logic [4:0]  head_first_word;
    logic [4:0]  head_last_word;
    logic [7:0]  head_offset;
    logic [10:0] head_start;
    logic [10:0] head_end;
    logic [5:0]  tail_code;
    logic [1:0]  tail_phase;
    logic [4:0]  tail_first_word;
    logic [4:0]  tail_last_word;
    logic [7:0]  tail_offset;
    logic [10:0] tail_start;
    logic [10:0] tail_end;
    logic [1:0]  record_count;
    logic        push_take;
    logic        record_pop;
    logic        head_load;
    logic        tail_load;
    logic [5:0]  load_code;
    logic [1:0]  load_phase;
    logic [4:0]  load_first_word;
    logic [4:0]  load_last_word;
    logic [7:0]  load_offset;
    logic [10:0] load_start;
    logic [10:0] load_end;
    logic        head_clk;
    logic        tail_clk;

    // fetcher
    logic [1:0]           fetch_index;
    logic                 fetch_busy;
    logic                 fetch_has;
    logic                 fetch_start;
    logic                 fetch_done;
    logic [4:0]           fetch_word;
    logic [1:0]           fetch_select;
    logic                 fetch_pushed;
    logic [5:0]           select_code;
    logic [1:0]           select_phase;
    logic [4:0]           select_first_word;
    logic [4:0]           select_last_word;
    logic                 tile_ok;
    logic                 tile_hit;
    logic [SLOT_BITS-1:0] tile_slot;
    logic                 lookup_wait;
    logic                 head_fetched;
    logic [5:0]           head_granted;
    logic [2:0]           head_left;

    // return buffer
    logic [2:0]           claimed;
    logic [2:0]           held;
    logic [2:0]           skip;
    logic [1:0]           write_slot;
    logic [1:0]           read_slot;
    logic [63:0]          buffer [4];
    logic [3:0]           buffer_clk;
    logic                 skipping;
    logic                 skip_pop;
    logic                 take;
    logic                 ahead_full;
    logic [63:0]          word_ahead;

    // pass control
    logic [5:0]  word_next;
    logic        done_group;
    logic [8:0]  start_group;
    logic [8:0]  end_group;
    logic [7:0]  reach;
    logic        started;
    logic        ended;
    logic        closing;
    logic        active;
    logic [4:0]  target;
    logic [4:0]  first_word;
    logic [4:0]  last_word;
    logic        pass_pop;
    logic        catch_pop;
    logic        drained;
    logic        finishing;
    logic        word_pop;
    logic        next_here;
    logic [3:0]  from_start;
    logic [3:0]  up_to_end;
    logic [3:0]  inked;

    // byte select, the cycle after the pass
    logic [63:0] word_current;
    logic [23:0] word_previous;
    logic [3:0]  select_shift;
    logic [3:0]  select_mask;
    logic [31:0] window;
    logic        word_clk;

    // record queue
    assign push_ready = record_count != 2'd2;
    assign push_take  = push_valid & push_ready;
    assign head_load  = (record_pop && record_count == 2'd2) || (push_take && (record_count == 2'd0 || record_pop));
    assign tail_load  = push_take && record_count == 2'd1 && !record_pop;

    always_comb begin
        if (record_pop && record_count == 2'd2) begin
            load_code       = tail_code;
            load_phase      = tail_phase;
            load_first_word = tail_first_word;
            load_last_word  = tail_last_word;
            load_offset     = tail_offset;
            load_start      = tail_start;
            load_end        = tail_end;
        end else begin
            load_code       = push_code;
            load_phase      = push_phase;
            load_first_word = push_first_word;
            load_last_word  = push_last_word;
            load_offset     = push_offset;
            load_start      = push_start;
            load_end        = push_end;
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_mode),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_code       <= load_code;
        head_phase      <= load_phase;
        head_first_word <= load_first_word;
        head_last_word  <= load_last_word;
        head_offset     <= load_offset;
        head_start      <= load_start;
        head_end        <= load_end;
    end

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (test_mode),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        tail_code       <= push_code;
        tail_phase      <= push_phase;
        tail_first_word <= push_first_word;
        tail_last_word  <= push_last_word;
        tail_offset     <= push_offset;
        tail_start      <= push_start;
        tail_end        <= push_end;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_count <= '0;
        end else if (flush) begin
            record_count <= '0;
        end else begin
            record_count <= record_count + {1'b0, push_take} - {1'b0, record_pop};
        end
    end

    // fetcher: one lookup per tile, then one read per word, up to four words ahead
    // The glyph that the walker holds for this lane, behind a head record, is
    // the record after the queue: its first tile is looked up, and its reads
    // wait until it is pushed.
    assign fetch_pushed = fetch_index == record_count;
    assign fetch_has    = fetch_index < record_count || (push_pending && fetch_pushed && record_count != 2'd0);
    assign fetch_start  = !fetch_busy && fetch_has && (head_fetched || !ended);
    assign fetch_select = fetch_pushed ? 2'd2 : {1'b0, fetch_index[0]};
    assign head_fetched = fetch_index != 2'd0;
    assign fetch_done   = read_grant && fetch_word == select_last_word;

    always_comb begin
        case (fetch_select)
            2'd0: begin
                select_code       = head_code;
                select_phase      = head_phase;
                select_first_word = head_first_word;
                select_last_word  = head_last_word;
            end
            2'd1: begin
                select_code       = tail_code;
                select_phase      = tail_phase;
                select_first_word = tail_first_word;
                select_last_word  = tail_last_word;
            end
            default: begin
                select_code       = push_code;
                select_phase      = push_phase;
                select_first_word = push_first_word;
                select_last_word  = push_last_word;
            end
        endcase
    end

    // nothing more is fetched for a head record that is dropped
    assign lookup_request = fetch_busy && !tile_ok && !lookup_wait && (head_fetched || !ended);
    assign lookup_key     = {select_code, size, select_phase, tile_row, fetch_word[4:2]};

    // A word returns five cycles after its grant and its credit is free two
    // cycles after that, so four credits carry one word every two passes.
    assign read_request = fetch_busy && tile_ok && claimed != 3'd4 && (head_fetched || !ended) && !fetch_pushed;
    assign read_bank    = tile_slot[2:0];
    assign read_addr    = {tile_slot[SLOT_BITS-1:3], row, fetch_word[1:0]};
    assign read_zero    = !tile_hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_index  <= '0;
            fetch_busy   <= 1'b0;
            fetch_word   <= '0;
            tile_ok      <= 1'b0;
            tile_hit     <= 1'b0;
            tile_slot    <= '0;
            lookup_wait  <= 1'b0;
            claimed      <= '0;
            held         <= '0;
            skip         <= '0;
            write_slot   <= '0;
            read_slot    <= '0;
        end else if (flush) begin
            fetch_index  <= '0;
            fetch_busy   <= 1'b0;
            tile_ok      <= 1'b0;
            lookup_wait  <= 1'b0;
            claimed      <= '0;
            held         <= '0;
            skip         <= '0;
            write_slot   <= '0;
            read_slot    <= '0;
        end else begin
            fetch_index <= fetch_index + {1'b0, fetch_done} - {1'b0, record_pop && head_fetched};

            if (fetch_start) begin
                fetch_busy <= 1'b1;
                fetch_word <= select_first_word;
            end else if (fetch_done || (drained && !head_fetched)) begin
                fetch_busy <= 1'b0;
            end else if (read_grant) begin
                fetch_word <= fetch_word + 5'd1;
            end

            if (lookup_grant) begin
                lookup_wait <= 1'b1;
            end else if (result_valid) begin
                lookup_wait <= 1'b0;
            end

            // a new tile needs its own lookup
            if (result_valid) begin
                tile_ok   <= 1'b1;
                tile_hit  <= result_hit;
                tile_slot <= result_slot;
            end else if ((read_grant && (fetch_done || fetch_word[1:0] == 2'd3)) || (drained && !head_fetched)) begin
                tile_ok <= 1'b0;
            end

            // credits, and words in the buffer
            claimed    <= claimed + {2'b0, read_grant} - {2'b0, take};
            held       <= held + {2'b0, return_valid} - {2'b0, take};
            write_slot <= write_slot + {1'b0, return_valid};
            read_slot  <= read_slot + {1'b0, take};

            // a dropped record's words are thrown away as they reach the front
            if (drained) begin
                skip <= head_left;
            end else if (skip_pop) begin
                skip <= skip - 3'd1;
            end
        end
    end

    // return buffer, in the order of the grants
    for (genvar slot = 0; slot < 4; slot++) begin : g_buffer
        clock_gate u_buffer_gate (
            .clk         (clk),
            .enable      (return_valid && write_slot == 2'(slot)),
            .test_enable (test_mode),
            .gated_clk   (buffer_clk[slot])
        );

        logic [63:0] stored;

        always_ff @(posedge buffer_clk[slot]) begin
            stored <= return_data;
        end

        assign buffer[slot] = stored;
    end

    assign word_ahead = buffer[read_slot];
    assign skipping   = skip != 3'd0;
    assign skip_pop   = skipping && held != 3'd0;
    assign ahead_full = held != 3'd0 && !skipping;
    assign take       = word_pop || skip_pop;

    // position of the group in the head record: the ink starts in group
    // start_group and ends in end_group; reach is the group's last pixel in
    // the glyph, modulo 256
    assign start_group = head_start[10:2];
    assign end_group   = head_end[10:2];
    assign reach       = {group[5:0], 2'b00} + head_offset;

    assign started    = group >= start_group;
    assign ended      = group > end_group;
    assign closing    = group >= end_group;
    assign active     = record_count != 2'd0 && started && !ended && !done_group;
    assign target     = closing ? head_last_word : reach[7:3];
    assign first_word = head_first_word;
    assign last_word  = head_last_word;

    // the pass takes the word that holds its last ink pixel
    assign pass_pop  = active && word_next == {1'b0, target};
    assign finishing = pass && active && closing;

    always_comb begin
        if (record_count == 2'd0) begin
            pass_ready = records_clear;
        end else if (active) begin
            pass_ready = word_next >= {1'b0, target} && (word_next != {1'b0, target} || ahead_full);
        end else begin
            pass_ready = !ended;
        end
    end

    // Words are taken ahead of a pass only up to the one before the target, so
    // the previous word of the pass is still held.
    always_comb begin
        if (record_count == 2'd0 || (pass && active) || !ahead_full || ended) begin
            catch_pop = 1'b0;
        end else if (!started) begin
            catch_pop = word_next == {1'b0, first_word};
        end else begin
            catch_pop = word_next < {1'b0, target};
        end
    end

    // A record whose ink lies wholly left of the group (a string out of order)
    // is dropped once no lookup of it is in flight, and so are its words that
    // were granted and not taken.
    assign head_granted = head_fetched ? {1'b0, last_word} + 6'd1 : fetch_busy ? {1'b0, fetch_word} : word_next;
    assign head_left    = 3'(head_granted - word_next);
    assign drained      = record_count != 2'd0 && ended && !skipping && (head_fetched || !lookup_wait);
    assign record_pop   = finishing || drained;
    assign word_pop     = (pass && pass_pop) || catch_pop;

    // the next record of this lane may start inside the same group
    always_comb begin
        if (record_count == 2'd2) begin
            next_here = group >= tail_start[10:2] && group <= tail_end[10:2];
        end else begin
            next_here = !records_clear;
        end
    end

    assign pass_hold = active && closing && next_here;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_next  <= '0;
            done_group <= 1'b0;
        end else if (flush) begin
            done_group <= 1'b0;
        end else begin
            if (head_load) begin
                word_next <= {1'b0, load_first_word};
            end else if (word_pop) begin
                word_next <= word_next + 6'd1;
            end

            if (head_load) begin
                done_group <= 1'b0;
            end else if (pass) begin
                done_group <= (done_group || active) && !pass_final;
            end
        end
    end

    // ink mask and byte offset of the pass, for the cycle after
    assign from_start = 4'b1111 << head_start[1:0];
    assign up_to_end  = 4'b1111 >> (2'd3 - head_end[1:0]);
    assign inked      = {4{active}}
                      & (group == start_group ? from_start : 4'b1111)
                      & (group == end_group ? up_to_end : 4'b1111);

    // The shift is the offset of the group's first pixel in {bytes 5 to 7 of
    // the previous word, current word}: reach[2:0], plus 8 when the last pixel
    // is past the target word, which only happens as the glyph closes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_shift <= '0;
            select_mask  <= '0;
        end else if (pass) begin
            select_shift <= {reach[3] ^ target[0], reach[2:0]};
            select_mask  <= inked;
        end
    end

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_pop),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_previous <= word_current[63:40];
        word_current  <= word_ahead;
    end

    // byte select
    assign window = 32'({24'b0, word_current, word_previous} >> {select_shift, 3'b000});

    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_byte
        assign coverage[8*pixel +: 8] = select_mask[pixel] ? window[8*pixel +: 8] : 8'd0;
    end

endmodule
