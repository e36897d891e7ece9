// Directed unit tests of the glyph cache: adjacent lookups of one set and the model counterexamples
`timescale 1ns / 1ps

module glyph_cache_tb;

    logic        clk;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        lookup_valid = 1'b0;
    logic [21:0] lookup_key = '0;
    logic        lookup_prefetch = 1'b0;
    logic        result_valid;
    logic        result_hit;
    logic [4:0]  result_slot;
    logic        line_start = 1'b0;
    logic        flush = 1'b0;
    logic        inval_valid = 1'b0;
    logic [5:0]  inval_code = '0;
    logic        render_valid;
    logic        render_ready = 1'b0;
    logic [21:0] render_key;
    logic [4:0]  render_slot;
    logic [3:0]  render_tag;
    logic        done_valid = 1'b0;
    logic [4:0]  done_slot = '0;
    logic [3:0]  done_tag = '0;
    logic        alloc_fail;

    glyph_cache dut (.*);

    initial clk = 1'b0;
    always #4.1665 clk = ~clk;

    typedef struct packed {
        logic [21:0] key;
        logic [4:0]  slot;
        logic [3:0]  tag;
    } request_t;

    int errors = 0;

    function automatic logic [2:0] set_of(input logic [21:0] key);
        logic [23:0] padded;
        padded = {2'b00, key};
        return padded[2:0] ^ padded[5:3] ^ padded[8:6] ^ padded[11:9]
             ^ padded[14:12] ^ padded[17:15] ^ padded[20:18] ^ padded[23:21];
    endfunction

    // key number index (0 to 7) of glyph code in set
    function automatic logic [21:0] key_in(input int set, input int index, input logic [5:0] code);
        logic [21:0] base;
        base = {code, 8'd32, 2'd0, 3'd0, 3'd0};
        return {code, 8'd32, 2'd0, 3'(index), 3'(index) ^ 3'(set) ^ set_of(base)};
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

    task automatic expect_result(input logic hit, input logic [4:0] slot = '0);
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
    task automatic load(input logic [21:0] key, output logic [4:0] slot);
        request_t request;
        present(key);
        tick();
        expect_result(1'b0);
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

    logic [21:0] key_a;
    logic [21:0] key_b;
    logic [21:0] key_c;
    logic [4:0]  slots [4];
    request_t    request_a;
    request_t    request_b;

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
            if (request_a.slot === request_b.slot || request_a.slot[4:2] !== 3'd3) begin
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

        $display("glyph_cache_tb: %0d passed, %0d failed", tests - failed_tests, failed_tests);
        if (failed_tests != 0) begin
            $fatal(1, "glyph_cache_tb failed");
        end
        $finish;
    end

endmodule
