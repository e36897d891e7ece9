// Directed unit tests of the glyph cache, at 8 or 16 sets
`timescale 1ns / 1ps

module glyph_cache_tb;

`ifdef OKENITE_CACHE_SETS
    localparam int SETS = `OKENITE_CACHE_SETS;
`else
    localparam int SETS = 8;
`endif
    localparam int SET_BITS = $clog2(SETS);
    localparam int SLOT_BITS = SET_BITS + 2;
    localparam int SLOTS = SETS * 4;

    logic                 clk;
    logic                 rst_n = 1'b0;
    logic                 test_mode = 1'b0;
    logic                 lookup_valid = 1'b0;
    logic [21:0]          lookup_key = '0;
    logic                 lookup_prefetch = 1'b0;
    logic                 result_valid;
    logic                 result_hit;
    logic [SLOT_BITS-1:0] result_slot;
    logic                 line_start = 1'b0;
    logic                 flush = 1'b0;
    logic                 inval_valid = 1'b0;
    logic [5:0]           inval_code = '0;
    logic                 render_valid;
    logic                 render_ready = 1'b0;
    logic [21:0]          render_key;
    logic [SLOT_BITS-1:0] render_slot;
    logic [3:0]           render_tag;
    logic                 done_valid = 1'b0;
    logic [SLOT_BITS-1:0] done_slot = '0;
    logic [3:0]           done_tag = '0;
    logic                 alloc_fail;

    glyph_cache #(.SETS(SETS)) dut (.*);

    initial clk = 1'b0;
    always #4.1665 clk = ~clk;

    typedef struct packed {
        logic [21:0]          key;
        logic [SLOT_BITS-1:0] slot;
        logic [3:0]           tag;
    } request_t;

    int errors = 0;

    // Set of a key, written out field by field rather than as the RTL's loop over groups
    // of the padded key.
    function automatic int set_of(input logic [21:0] key);
        logic [5:0] code;
        logic [7:0] size;
        logic [1:0] phase;
        logic [2:0] trow;
        logic [2:0] tcol;
        {code, size, phase, trow, tcol} = key;
        if (SETS == 16) begin
            return int'(code[3:0] ^ {2'b00, code[5:4]} ^ size[7:4] ^ size[3:0]
                        ^ {phase, trow[2:1]} ^ {trow[0], tcol});
        end
        return int'(tcol ^ trow ^ {size[0], phase} ^ size[3:1] ^ size[6:4]
                    ^ {code[1:0], size[7]} ^ code[4:2] ^ {2'b00, code[5]});
    endfunction

    // key number index of glyph code in set: the size tells keys apart, and the low
    // bits of the key, which form the first group of the hash, steer it into the set
    function automatic logic [21:0] key_in(input int set, input int index, input logic [5:0] code);
        logic [21:0] key;
        key = {code, 8'(32 + index), 8'd0};
        key[SET_BITS-1:0] = SET_BITS'(set ^ set_of(key));
        return key;
    endfunction

    // one clock edge; pulses last one cycle
    task automatic tick();
        @(posedge clk);
        #1;
        lookup_valid = 1'b0;
        lookup_prefetch = 1'b0;
        line_start = 1'b0;
        flush = 1'b0;
        inval_valid = 1'b0;
        done_valid = 1'b0;
        render_ready = 1'b0;
    endtask

    task automatic fail(input string message);
        errors++;
        $display("%0t: %s", $time, message);
    endtask

    task automatic present(input logic [21:0] key, input logic prefetch = 1'b0);
        lookup_valid = 1'b1;
        lookup_key = key;
        lookup_prefetch = prefetch;
    endtask

    task automatic expect_result(input logic hit, input logic [SLOT_BITS-1:0] slot = '0);
        if (!result_valid || result_hit !== hit || (hit && result_slot !== slot)) begin
            fail($sformatf("result valid %b hit %b slot %0d, expected hit %b slot %0d",
                           result_valid, result_hit, result_slot, hit, slot));
        end
    endtask

    // take the request at the head of the queue
    task automatic take(output request_t request, input logic [21:0] key);
        for (int wait_cycles = 0; !render_valid && wait_cycles < 4; wait_cycles++) begin
            tick();
        end
        if (!render_valid || render_key !== key) begin
            fail($sformatf("render request valid %b key %h, expected key %h", render_valid, render_key, key));
        end
        request = {render_key, render_slot, render_tag};
        render_ready = 1'b1;
        tick();
    endtask

    task automatic complete(input request_t request);
        done_valid = 1'b1;
        done_slot = request.slot;
        done_tag = request.tag;
        tick();
    endtask

    // lookup, render and completion of one key; returns its slot
    task automatic load(input logic [21:0] key, output logic [SLOT_BITS-1:0] slot);
        request_t request;
        present(key);
        tick();
        expect_result(1'b0);
        if (alloc_fail) begin
            fail($sformatf("alloc_fail for key %h", key));
        end
        take(request, key);
        complete(request);
        present(key);
        tick();
        expect_result(1'b1, request.slot);
        slot = request.slot;
    endtask

    task automatic restart();
        rst_n = 1'b0;
        repeat (2) tick();
        rst_n = 1'b1;
        tick();
    endtask

    task automatic new_line();
        line_start = 1'b1;
        tick();
    endtask

    logic [21:0]          key_a;
    logic [21:0]          key_b;
    logic [21:0]          key_c;
    logic [SLOT_BITS-1:0] slots [4];
    logic [SLOT_BITS-1:0] slot_of [SLOTS];
    logic [21:0]          key_of [SLOTS];
    bit                   slot_taken [SLOTS];
    request_t             request_a;
    request_t             request_b;

    int tests = 0;
    int failed_tests = 0;
    int errors_before = 0;

    task automatic begin_test();
        restart();
        tests++;
        errors_before = errors;
    endtask

    task automatic end_test(input string name);
        if (errors != errors_before) begin
            failed_tests++;
            $display("FAIL %s", name);
        end else begin
            $display("pass %s", name);
        end
    endtask

    initial begin
        $display("glyph_cache_tb: %0d sets, %0d tiles", SETS, SLOTS);

        // two misses of one set on adjacent cycles, both orders
        for (int order = 0; order < 2; order++) begin
            begin_test();
            key_a = key_in(3, order, 6'd1);
            key_b = key_in(3, 1 - order, 6'd2);
            present(key_a);
            tick();
            expect_result(1'b0);
            present(key_b);
            tick();
            expect_result(1'b0);
            take(request_a, key_a);
            take(request_b, key_b);
            if (request_a.slot === request_b.slot || request_a.slot[SLOT_BITS-1:2] !== SET_BITS'(3)) begin
                fail("adjacent misses took one way twice");
            end
            complete(request_b);
            complete(request_a);
            present(key_a);
            tick();
            expect_result(1'b1, request_a.slot);
            present(key_b);
            tick();
            expect_result(1'b1, request_b.slot);
            end_test($sformatf("miss and miss of one set, order %0d", order));
        end

        // a hit then a miss: the miss must not evict the way just hit
        begin_test();
        for (int index = 0; index < 4; index++) begin
            load(key_in(5, index, 6'd3), slots[index]);
        end
        new_line();
        key_c = key_in(5, 4, 6'd4);
        present(key_in(5, 0, 6'd3));
        tick();
        expect_result(1'b1, slots[0]);
        present(key_c);
        tick();
        expect_result(1'b0);
        take(request_a, key_c);
        if (request_a.slot !== slots[1]) begin
            fail($sformatf("miss took slot %0d, expected slot %0d", request_a.slot, slots[1]));
        end
        present(key_in(5, 0, 6'd3));
        tick();
        expect_result(1'b1, slots[0]);
        end_test("hit then miss of one set");

        // a miss then a hit of the way it evicted: the hit must not see the old key
        begin_test();
        for (int index = 0; index < 4; index++) begin
            load(key_in(5, index, 6'd3), slots[index]);
        end
        new_line();
        key_c = key_in(5, 4, 6'd4);
        present(key_c);
        tick();
        expect_result(1'b0);
        present(key_in(5, 0, 6'd3));
        tick();
        expect_result(1'b0);
        take(request_a, key_c);
        take(request_b, key_in(5, 0, 6'd3));
        if (request_a.slot !== slots[0] || request_b.slot !== slots[1]) begin
            fail($sformatf("misses took slots %0d and %0d, expected %0d and %0d",
                           request_a.slot, request_b.slot, slots[0], slots[1]));
        end
        present(key_in(5, 2, 6'd3));
        tick();
        expect_result(1'b1, slots[2]);
        end_test("miss then hit of one set");

        // a flush in the cycle after an allocation cancels it
        begin_test();
        key_a = key_in(0, 0, 6'd1);
        present(key_a);
        tick();
        flush = 1'b1;
        tick();
        take(request_a, key_a);
        complete(request_a);
        present(key_a);
        tick();
        expect_result(1'b0);
        end_test("flush after allocation");

        // a completion in the cycle after a lookup of its set is kept
        begin_test();
        key_a = key_in(1, 0, 6'd1);
        present(key_a);
        tick();
        take(request_a, key_a);
        present(key_a);
        tick();
        expect_result(1'b0);
        complete(request_a);
        present(key_a);
        tick();
        expect_result(1'b1, request_a.slot);
        end_test("completion after lookup of its set");

        // fifteen flushes while a render runs bring the slot number back round
        begin_test();
        key_a = key_in(2, 0, 6'd1);
        key_b = key_in(2, 4, 6'd2);
        present(key_a);
        tick();
        take(request_a, key_a);
        for (int index = 1; index < 4; index++) begin
            load(key_in(2, index, 6'd1), slots[index]);
        end
        repeat (15) begin
            flush = 1'b1;
            tick();
        end
        new_line();
        present(key_b);
        tick();
        expect_result(1'b0);
        take(request_b, key_b);
        if (request_b.slot === request_a.slot) begin
            fail("slot allocated again while its cancelled render is outstanding");
        end
        complete(request_a);
        present(key_b);
        tick();
        expect_result(1'b0);
        complete(request_b);
        present(key_b);
        tick();
        expect_result(1'b1, request_b.slot);
        end_test("allocation number wrap");

        // a completion in the cycle of an invalidation of its code is dropped
        begin_test();
        key_a = key_in(4, 0, 6'd9);
        present(key_a);
        tick();
        take(request_a, key_a);
        done_valid = 1'b1;
        done_slot = request_a.slot;
        done_tag = request_a.tag;
        inval_valid = 1'b1;
        inval_code = 6'd9;
        tick();
        present(key_a);
        tick();
        expect_result(1'b0);
        end_test("completion with invalidation");

        // the request on its way into a queue of seven fills it
        begin_test();
        for (int set = 0; set < 8; set++) begin
            present(key_in(set, 0, 6'd1));
            tick();
        end
        present(key_in(7, 1, 6'd1));
        tick();
        if (alloc_fail) begin
            fail("full queue reported as failed allocation");
        end
        for (int set = 0; set < 8; set++) begin
            take(request_a, key_in(set, 0, 6'd1));
        end
        tick();
        if (render_valid) begin
            fail("request pushed into a full queue");
        end
        end_test("full render queue");

        // a fifth key of one set on a line fails, and a prefetch spares the previous line
        begin_test();
        for (int index = 0; index < 4; index++) begin
            present(key_in(6, index, 6'd5));
            tick();
        end
        present(key_in(6, 4, 6'd5));
        tick();
        expect_result(1'b0);
        if (!alloc_fail) begin
            fail("no alloc_fail for a fifth key on one line");
        end
        tick();
        if (alloc_fail) begin
            fail("alloc_fail longer than one cycle");
        end
        for (int index = 0; index < 4; index++) begin
            take(request_a, key_in(6, index, 6'd5));
            complete(request_a);
        end
        new_line();
        present(key_in(6, 5, 6'd5), 1'b1);
        tick();
        if (!alloc_fail) begin
            fail("prefetch allocated a way looked up on the previous line");
        end
        present(key_in(6, 5, 6'd5));
        tick();
        take(request_a, key_in(6, 5, 6'd5));
        end_test("failed allocation and prefetch");

        // set hash: 0x052053 (set 1 at both sizes), then each key bit alone
        begin_test();
        for (int index = 0; index < 23; index++) begin
            key_a = index == 0 ? 22'h052053 : 22'(1) << (index - 1);
            if (index == 0 && set_of(key_a) != 1) begin
                fail($sformatf("the bench's hash puts key %h in set %0d, the document in set 1", key_a, set_of(key_a)));
            end
            new_line();
            load(key_a, slots[0]);
            if (int'(slots[0][SLOT_BITS-1:2]) != set_of(key_a)) begin
                fail($sformatf("key %h is in set %0d, expected set %0d", key_a, slots[0][SLOT_BITS-1:2], set_of(key_a)));
            end
            flush = 1'b1;
            tick();
        end
        end_test("set hash");

        // Capacity: four keys in every set, resident at once in slots of their own. At
        // 16 sets they are the 64 codes of one size, phase and tile position.
        begin_test();
        for (int slot = 0; slot < SLOTS; slot++) begin
            slot_taken[slot] = 1'b0;
        end
        for (int index = 0; index < SLOTS; index++) begin
            key_of[index] = SETS == 16 ? {6'(index), 8'd48, 2'd1, 3'd0, 3'd0} : key_in(index / 4, index % 4, 6'd7);
            load(key_of[index], slot_of[index]);
            if (int'(slot_of[index][SLOT_BITS-1:2]) != set_of(key_of[index])) begin
                fail($sformatf("key %h is in set %0d, expected set %0d", key_of[index],
                               slot_of[index][SLOT_BITS-1:2], set_of(key_of[index])));
            end
            if (slot_taken[slot_of[index]]) begin
                fail($sformatf("key %h took slot %0d a second time", key_of[index], slot_of[index]));
            end
            slot_taken[slot_of[index]] = 1'b1;
        end
        new_line();
        for (int index = 0; index < SLOTS; index++) begin
            present(key_of[index]);
            tick();
            expect_result(1'b1, slot_of[index]);
            if (alloc_fail) begin
                fail($sformatf("alloc_fail for resident key %h", key_of[index]));
            end
        end
        end_test($sformatf("capacity of %0d tiles", SLOTS));

        // a fifth key of a full set, on the line of the other four and on the next
        begin_test();
        for (int index = 0; index < 4; index++) begin
            load(key_in(SETS - 1, index, 6'd11), slots[index]);
        end
        new_line();
        for (int index = 3; index >= 0; index--) begin
            present(key_in(SETS - 1, index, 6'd11));
            tick();
            expect_result(1'b1, slots[index]);
        end
        key_c = key_in(SETS - 1, 4, 6'd12);
        present(key_c);
        tick();
        expect_result(1'b0);
        if (!alloc_fail || render_valid) begin
            fail($sformatf("fifth key of a protected set: alloc_fail %b, request valid %b", alloc_fail, render_valid));
        end
        new_line();
        present(key_c);
        tick();
        expect_result(1'b0);
        if (alloc_fail) begin
            fail("fifth key failed on a line where no way was looked up");
        end
        take(request_a, key_c);
        if (request_a.slot !== slots[3]) begin
            fail($sformatf("fifth key took slot %0d, expected the least recently used slot %0d", request_a.slot, slots[3]));
        end
        end_test("fifth key of a full set");

        $display("glyph_cache_tb: %0d passed, %0d failed", tests - failed_tests, failed_tests);
        if (failed_tests != 0) begin
            $fatal(1, "glyph_cache_tb failed");
        end
        $finish;
    end

endmodule
