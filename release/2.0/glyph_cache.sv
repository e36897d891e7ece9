// Glyph tile cache: 8 sets of 4 ways in flops, true LRU, render request queue
//
// A lookup hashes its key to a set, compares the four ways and registers the
// result, any allocation and the set's new state in the same cycle. The new
// state waits one cycle in a write-back register before it reaches the tag
// store, and a lookup of that set in the meantime reads the register instead.
// Flushes, descriptor invalidations, completions and line starts are applied to
// the tag store and the write-back register alike, ahead of the lookup.

module glyph_cache (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic        lookup_valid,
    input  logic [21:0] lookup_key,
    input  logic        lookup_prefetch,
    output logic        result_valid,
    output logic        result_hit,
    output logic [4:0]  result_slot,

    input  logic        line_start,
    input  logic        flush,
    input  logic        inval_valid,
    input  logic [5:0]  inval_code,

    output logic        render_valid,
    input  logic        render_ready,
    output logic [21:0] render_key,
    output logic [4:0]  render_slot,
    output logic [3:0]  render_tag,

    input  logic        done_valid,
    input  logic [4:0]  done_slot,
    input  logic [3:0]  done_tag,

    output logic        alloc_fail
);

    localparam int SETS     = 8;
    localparam int WAYS     = 4;
    localparam int SLOTS    = SETS * WAYS;
    localparam int KEY_BITS = 22;
    localparam int TAG_BITS = 4;

    // entry status
    // A cancelled entry was pending when a flush or descriptor write hit it.
    // It matches no lookup and is not allocated again until its render
    // completes, so every slot has at most one render outstanding.
    localparam logic [1:0] INVALID   = 2'd0;
    localparam logic [1:0] PENDING   = 2'd1;
    localparam logic [1:0] VALID     = 2'd2;
    localparam logic [1:0] CANCELLED = 2'd3;

    // LRU order of a set: one bit per pair of ways (0,1) (0,2) (0,3) (1,2) (1,3) (2,3),
    // set when the lower way was used more recently
    function automatic int pair_index(input int low, input int high);
        return (low * (7 - low)) / 2 + high - low - 1;
    endfunction

    function automatic logic more_recent(input logic [5:0] order, input int first, input int second);
        if (first < second) begin
            return order[pair_index(first, second)];
        end
        return ~order[pair_index(second, first)];
    endfunction

    function automatic logic [5:0] touch(input logic [5:0] order, input logic [1:0] way);
        logic [5:0] touched;
        touched = order;
        for (int low = 0; low < WAYS; low++) begin
            for (int high = low + 1; high < WAYS; high++) begin
                if (way == 2'(low)) begin
                    touched[pair_index(low, high)] = 1'b1;
                end
                if (way == 2'(high)) begin
                    touched[pair_index(low, high)] = 1'b0;
                end
            end
        end
        return touched;
    endfunction

    function automatic logic [2:0] set_of(input logic [KEY_BITS-1:0] key);
        logic [23:0] padded;
        logic [2:0]  folded;
        padded = {2'b00, key};
        folded = '0;
        for (int group = 0; group < 8; group++) begin
            folded = folded ^ padded[3*group +: 3];
        end
        return folded;
    endfunction

    function automatic logic [1:0] way_of(input logic [WAYS-1:0] onehot);
        logic [1:0] index;
        index = '0;
        for (int way = 0; way < WAYS; way++) begin
            if (onehot[way]) begin
                index = index | 2'(way);
            end
        end
        return index;
    endfunction

    // tag store
    logic [KEY_BITS-1:0] stored_key      [SLOTS];
    logic [1:0]          stored_status   [SLOTS];
    logic [TAG_BITS-1:0] stored_number   [SLOTS];
    logic                stored_current  [SLOTS];
    logic                stored_previous [SLOTS];
    logic [5:0]          stored_order    [SETS];

    // write-back register
    logic                write_back_valid;
    logic [2:0]          write_back_set;
    logic [KEY_BITS-1:0] write_back_key      [WAYS];
    logic [1:0]          write_back_status   [WAYS];
    logic [TAG_BITS-1:0] write_back_number   [WAYS];
    logic                write_back_current  [WAYS];
    logic                write_back_previous [WAYS];
    logic [5:0]          write_back_order;

    // state after this cycle's events
    logic [KEY_BITS-1:0] base_key      [SLOTS];
    logic [1:0]          base_status   [SLOTS];
    logic [TAG_BITS-1:0] base_number   [SLOTS];
    logic                base_current  [SLOTS];
    logic                base_previous [SLOTS];
    logic                killed        [SLOTS];
    logic [1:0]          killed_status [SLOTS];
    logic [KEY_BITS-1:0] event_key      [SLOTS];
    logic [1:0]          event_status   [SLOTS];
    logic [TAG_BITS-1:0] event_number   [SLOTS];
    logic                event_current  [SLOTS];
    logic                event_previous [SLOTS];
    logic [5:0]          event_order    [SETS];

    // lookup
    logic [2:0]          lookup_set;
    logic [KEY_BITS-1:0] read_key      [WAYS];
    logic [1:0]          read_status   [WAYS];
    logic [TAG_BITS-1:0] read_number   [WAYS];
    logic                read_current  [WAYS];
    logic                read_previous [WAYS];
    logic [5:0]          read_order;
    logic [WAYS-1:0]     way_match;
    logic [WAYS-1:0]     way_valid;
    logic [WAYS-1:0]     way_eligible;
    logic [WAYS-1:0]     way_victim;
    logic [1:0]          match_way;
    logic [1:0]          victim_way;
    logic                any_match;
    logic                queue_room;
    logic                allocate;

    // next write-back register
    logic [KEY_BITS-1:0] next_key      [WAYS];
    logic [1:0]          next_status   [WAYS];
    logic [TAG_BITS-1:0] next_number   [WAYS];
    logic                next_current  [WAYS];
    logic                next_previous [WAYS];
    logic [5:0]          next_order;

    // render request on its way into the queue
    logic                push_valid;
    logic [KEY_BITS-1:0] push_key;
    logic [4:0]          push_slot;
    logic [TAG_BITS-1:0] push_tag;
    logic [3:0]          queue_count;

    // write-back overlay and events, in priority order
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (write_back_valid && write_back_set == 3'(slot / WAYS)) begin
                base_key[slot]      = write_back_key[slot % WAYS];
                base_status[slot]   = write_back_status[slot % WAYS];
                base_number[slot]   = write_back_number[slot % WAYS];
                base_current[slot]  = write_back_current[slot % WAYS];
                base_previous[slot] = write_back_previous[slot % WAYS];
            end else begin
                base_key[slot]      = stored_key[slot];
                base_status[slot]   = stored_status[slot];
                base_number[slot]   = stored_number[slot];
                base_current[slot]  = stored_current[slot];
                base_previous[slot] = stored_previous[slot];
            end

            killed[slot] = flush | (inval_valid & (base_key[slot][21:16] == inval_code));
            killed_status[slot] = base_status[slot];
            if (killed[slot] && base_status[slot] == PENDING) begin
                killed_status[slot] = CANCELLED;
            end
            if (killed[slot] && base_status[slot] == VALID) begin
                killed_status[slot] = INVALID;
            end

            event_key[slot]    = base_key[slot];
            event_number[slot] = base_number[slot] + TAG_BITS'(killed[slot]);
            event_status[slot] = killed_status[slot];
            if (done_valid && done_slot == 5'(slot)) begin
                if (killed_status[slot] == PENDING && base_number[slot] == done_tag) begin
                    event_status[slot] = VALID;
                end
                if (killed_status[slot] == CANCELLED) begin
                    event_status[slot] = INVALID;
                end
            end

            event_current[slot]  = base_current[slot] & ~line_start;
            event_previous[slot] = line_start ? base_current[slot] : base_previous[slot];
        end

        for (int set = 0; set < SETS; set++) begin
            if (write_back_valid && write_back_set == 3'(set)) begin
                event_order[set] = write_back_order;
            end else begin
                event_order[set] = stored_order[set];
            end
        end
    end

    // read the set
    assign lookup_set = set_of(lookup_key);

    always_comb begin
        for (int way = 0; way < WAYS; way++) begin
            read_key[way]      = event_key[{lookup_set, 2'(way)}];
            read_status[way]   = event_status[{lookup_set, 2'(way)}];
            read_number[way]   = event_number[{lookup_set, 2'(way)}];
            read_current[way]  = event_current[{lookup_set, 2'(way)}];
            read_previous[way] = event_previous[{lookup_set, 2'(way)}];
        end
        read_order = event_order[lookup_set];
    end

    // compare and choose a victim
    always_comb begin
        for (int way = 0; way < WAYS; way++) begin
            way_match[way] = (read_status[way] == PENDING || read_status[way] == VALID)
                           && read_key[way] == lookup_key;
            way_valid[way] = read_status[way] == VALID;
            way_eligible[way] = (read_status[way] == INVALID || read_status[way] == VALID)
                              && !read_current[way]
                              && !(lookup_prefetch && read_previous[way]);
        end

        for (int way = 0; way < WAYS; way++) begin
            way_victim[way] = way_eligible[way];
            for (int other = 0; other < WAYS; other++) begin
                if (other != way && way_eligible[other] && !more_recent(read_order, other, way)) begin
                    way_victim[way] = 1'b0;
                end
            end
        end
    end

    assign match_way  = way_of(way_match);
    assign victim_way = way_of(way_victim);
    assign any_match  = |way_match;
    assign queue_room = (queue_count + 4'(push_valid)) < 4'd8;
    assign allocate   = lookup_valid & ~any_match & (|way_eligible) & queue_room;

    // new set state
    always_comb begin
        for (int way = 0; way < WAYS; way++) begin
            next_key[way]      = read_key[way];
            next_status[way]   = read_status[way];
            next_number[way]   = read_number[way];
            next_current[way]  = read_current[way] | way_match[way];
            next_previous[way] = read_previous[way];
            if (allocate && way_victim[way]) begin
                next_key[way]      = lookup_key;
                next_status[way]   = PENDING;
                next_number[way]   = read_number[way] + 1'b1;
                next_current[way]  = 1'b1;
                next_previous[way] = 1'b0;
            end
        end

        next_order = read_order;
        if (any_match) begin
            next_order = touch(read_order, match_way);
        end
        if (allocate) begin
            next_order = touch(read_order, victim_way);
        end
    end

    // result, write-back register and render request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid     <= 1'b0;
            result_hit       <= 1'b0;
            result_slot      <= '0;
            alloc_fail       <= 1'b0;
            write_back_valid <= 1'b0;
            write_back_set   <= '0;
            push_valid       <= 1'b0;
        end else begin
            result_valid     <= lookup_valid;
            result_hit       <= lookup_valid & |(way_match & way_valid);
            result_slot      <= {lookup_set, match_way};
            alloc_fail       <= lookup_valid & ~any_match & ~(|way_eligible);
            write_back_valid <= lookup_valid;
            write_back_set   <= lookup_set;
            push_valid       <= allocate;
        end
    end

    always_ff @(posedge clk) begin
        if (lookup_valid) begin
            write_back_order <= next_order;
            for (int way = 0; way < WAYS; way++) begin
                write_back_key[way]      <= next_key[way];
                write_back_status[way]   <= next_status[way];
                write_back_number[way]   <= next_number[way];
                write_back_current[way]  <= next_current[way];
                write_back_previous[way] <= next_previous[way];
            end
        end
        if (allocate) begin
            push_key  <= lookup_key;
            push_slot <= {lookup_set, victim_way};
            push_tag  <= next_number[victim_way];
        end
    end

    // tag store, one clock gate per set
    for (genvar set = 0; set < SETS; set++) begin : g_set
        logic                set_enable;
        logic                set_clk;
        logic [KEY_BITS-1:0] key      [WAYS];
        logic [1:0]          status   [WAYS];
        logic [TAG_BITS-1:0] number   [WAYS];
        logic                current  [WAYS];
        logic                previous [WAYS];
        logic [5:0]          order;

        assign set_enable = (write_back_valid & (write_back_set == 3'(set)))
                          | flush
                          | inval_valid
                          | line_start
                          | (done_valid & (done_slot[4:2] == 3'(set)));

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (set_enable),
            .test_enable (test_mode),
            .gated_clk   (set_clk)
        );

        // reset order: way 0 least and way 3 most recently used
        always_ff @(posedge set_clk or negedge rst_n) begin
            if (!rst_n) begin
                order <= '0;
                for (int way = 0; way < WAYS; way++) begin
                    key[way]      <= '0;
                    status[way]   <= INVALID;
                    number[way]   <= '0;
                    current[way]  <= 1'b0;
                    previous[way] <= 1'b0;
                end
            end else begin
                order <= event_order[set];
                for (int way = 0; way < WAYS; way++) begin
                    key[way]      <= event_key[set * WAYS + way];
                    status[way]   <= event_status[set * WAYS + way];
                    number[way]   <= event_number[set * WAYS + way];
                    current[way]  <= event_current[set * WAYS + way];
                    previous[way] <= event_previous[set * WAYS + way];
                end
            end
        end

        assign stored_order[set] = order;
        for (genvar way = 0; way < WAYS; way++) begin : g_way
            assign stored_key[set * WAYS + way]      = key[way];
            assign stored_status[set * WAYS + way]   = status[way];
            assign stored_number[set * WAYS + way]   = number[way];
            assign stored_current[set * WAYS + way]  = current[way];
            assign stored_previous[set * WAYS + way] = previous[way];
        end
    end

    // render queue
    render_queue #(
        .WIDTH     (KEY_BITS + 5 + TAG_BITS),
        .ADDR_BITS (3)
    ) u_render_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (push_valid),
        .push_data  ({push_key, push_slot, push_tag}),
        .pop        (render_ready),
        .head_valid (render_valid),
        .head_data  ({render_key, render_slot, render_tag}),
        .count      (queue_count)
    );

endmodule
