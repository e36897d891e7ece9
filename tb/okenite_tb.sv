// okenite-cg chip testbench: runs a generated script and checks the video port against the model

`timescale 1ns / 1ps

module okenite_tb;

    localparam int SCRIPT_WORDS = 1 << 18;
    localparam int LINE_WORDS = 1 << 20;
    localparam int ACTIVE = 1920;
    localparam int LINE_CLOCKS = 2200;
    localparam int LATENCY = 4;
    localparam int SRAMS = 11;

    // script opcodes
    localparam logic [7:0] OP_SEND = 8'h01;
    localparam logic [7:0] OP_AT = 8'h02;
    localparam logic [7:0] OP_DRAIN = 8'h03;
    localparam logic [7:0] OP_DELAY = 8'h04;
    localparam logic [7:0] OP_RESET = 8'h05;
    localparam logic [7:0] OP_IRQ = 8'h06;
    localparam logic [7:0] OP_READ = 8'h07;
    localparam logic [7:0] OP_MARK = 8'h08;
    localparam logic [7:0] OP_QUIET = 8'h09;
    localparam logic [7:0] OP_HELD = 8'h0A;
    localparam logic [7:0] OP_VIDEO = 8'h0B;
    localparam logic [7:0] OP_SHORT = 8'h0C;
    localparam logic [7:0] OP_LIMIT = 8'h0D;
    localparam logic [7:0] OP_FLOWING = 8'h0E;
    localparam logic [7:0] OP_FIELD = 8'h0F;
    localparam logic [7:0] OP_ASSERT = 8'h10;
    localparam logic [7:0] OP_RELEASE = 8'h11;
    localparam logic [7:0] OP_TEST = 8'h12;
    localparam logic [7:0] OP_END = 8'hFF;

    // line check modes
    localparam logic [3:0] MODE_EXACT = 4'd0;
    localparam logic [3:0] MODE_RELAXED = 4'd1;
    localparam logic [3:0] MODE_BLANK = 4'd2;
    localparam logic [3:0] MODE_KEY0 = 4'd3;
    localparam logic [3:0] MODE_NONE = 4'd15;

    localparam logic [19:0] BLACK = {10'd64, 10'd512};

    // pins
    logic        core_clk;
    logic        pix_clk;
    logic        host_clk;
    logic        rst_n;
    logic        host_rst_n;
    logic        pix_rst_n;
    logic        test_mode;
    logic [15:0] host_data;
    logic        host_valid;
    logic        host_ready;
    logic        irq;
    logic        vid_de;
    logic        vid_fld;
    logic        vid_clk_out;
    logic [9:0]  vid_key;
    logic [19:0] vid_fill;

    okenite_chip dut (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .test_mode   (test_mode),
        .irq         (irq),
        .host_clk    (host_clk),
        .host_rst_n  (host_rst_n),
        .host_data   (host_data),
        .host_valid  (host_valid),
        .host_ready  (host_ready),
        .pix_clk     (pix_clk),
        .pix_rst_n   (pix_rst_n),
        .vid_de      (vid_de),
        .vid_fld     (vid_fld),
        .vid_clk_out (vid_clk_out),
        .vid_key     (vid_key),
        .vid_fill    (vid_fill)
    );

    // run state
    string       test_name;
    int          errors;
    int          checked_exact;
    int          checked_relaxed;
    int          checked_blank;
    bit          judging;
    bit          finished;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
        $error("%s", message);
    endtask

    // clocks
    // Each clock is split into whole picoseconds so that its period is exact.
    real core_period_ns;
    int  core_high_ps;
    int  core_low_ps;

    initial begin
        core_period_ns = 8.333;
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 8.333;
        core_high_ps = int'(core_period_ns * 1000.0) / 2;
        core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
        core_clk = 1'b0;
        forever begin
            #(core_low_ps * 1ps);
            core_clk = 1'b1;
            #(core_high_ps * 1ps);
            core_clk = 1'b0;
        end
    end

    initial begin
        pix_clk = 1'b0;
        #2.1ns;
        forever begin
            #6.734ns;
            pix_clk = 1'b1;
            #6.734ns;
            pix_clk = 1'b0;
        end
    end

    initial begin
        host_clk = 1'b0;
        #5.3ns;
        forever begin
            #12.5ns;
            host_clk = 1'b1;
            #12.5ns;
            host_clk = 1'b0;
        end
    end

    // resets
    realtime reset_release_time;
    bit      video_blanked;

    // The pads fall at 0.5 ns, so that asynchronous resets act on a random start state.
    initial begin
        rst_n = 1'b1;
        host_rst_n = 1'b1;
        pix_rst_n = 1'b1;
        #0.5ns;
        rst_n = 1'b0;
        host_rst_n = 1'b0;
        pix_rst_n = 1'b0;
    end

    initial begin
        reset_release_time = 0;
        video_blanked = 1'b1;
        test_mode = 1'b0;
    end

    // host packet driver
    // Bit 16 of a queued word marks a packet header. A reset of the host port
    // drops the rest of the packet in progress, as the chip does.
    // The bus changes 5 ns after a rising edge. An idle bus skips that step, which would
    // cost a simulator time step in every host clock, and a word queued within 5 ns of
    // the edge wakes the driver for it. The driver waits for the next edge only from
    // 5 ns on, so that a script process waiting on the same edge runs before it.
    logic [16:0] host_queue[$];
    int          host_pushed;
    int          host_accepted;
    bit          host_idle;
    realtime     host_edge;
    event        host_wake;

    initial begin
        host_valid = 1'b0;
        host_data = 16'h0000;
        host_pushed = 0;
        host_accepted = 0;
        host_idle = 1'b0;
        host_edge = 0;
        @(posedge host_clk);
        forever begin
            if (host_valid && host_ready && rst_n && host_rst_n) begin
                if (host_queue.size() == 0 || host_queue[0][15:0] != host_data)
                    fail("host driver lost its word");
                else
                    void'(host_queue.pop_front());
                host_accepted++;
            end
            host_edge = $realtime;
            if (host_queue.size() == 0 && !host_valid) begin
                host_idle = 1'b1;
                @(posedge host_clk or host_wake);
                host_idle = 1'b0;
                if ($realtime > host_edge + 5.0)
                    continue;
            end
            #((host_edge + 5.0 - $realtime) * 1ns);
            if (host_queue.size() > 0) begin
                host_valid = 1'b1;
                host_data = host_queue[0][15:0];
            end else begin
                host_valid = 1'b0;
                host_data = 16'h0000;
            end
            @(posedge host_clk);
        end
    end

    task automatic host_cut_packet();
        while (host_queue.size() > 0 && !host_queue[0][16]) begin
            void'(host_queue.pop_front());
            host_pushed--;
        end
    endtask

    task automatic send(input logic [16:0] word);
        host_queue.push_back(word);
        host_pushed++;
        if (host_idle && $realtime <= host_edge + 5.0)
            -> host_wake;
    endtask

    task automatic drain();
        realtime start;
        start = $realtime;
        while (host_accepted < host_pushed) begin
            @(posedge host_clk);
            if ($realtime - start > 3_000_000.0) begin
                fail($sformatf("host words not taken for 3 ms (%0d of %0d)", host_accepted, host_pushed));
                return;
            end
        end
    endtask

    // video reference generator
    // The position is advanced at the falling edge, so that the chip samples
    // at the rising edge the line, slot and pixel held in gen_field, gen_slot, gen_h.
    // A slot may be given lines of its own start and length, each high stretch of
    // vid_de counting as a line, and the vid_fld edge that starts field f + 1 may
    // be moved into a line of field f or later into the blanking line of field f + 1.
    int unsigned lines_per_field;
    int unsigned video_field[$];
    int unsigned video_lines[$];
    int unsigned gen_field;
    int unsigned gen_slot;
    int unsigned gen_h;
    bit          gen_started;
    int unsigned gen_line;
    int unsigned gen_lines;
    int unsigned short_field[$];
    int unsigned short_slot[$];
    int unsigned short_start[$];
    int unsigned short_length[$];
    int unsigned edge_field[$];
    int unsigned edge_slot[$];
    int unsigned edge_h[$];

    function automatic int unsigned field_lines(input int unsigned f);
        int unsigned lines;
        lines = 4;
        for (int i = 0; i < video_field.size(); i++)
            if (video_field[i] <= f)
                lines = video_lines[i];
        return lines;
    endfunction

    // Every entry of a slot is one pulse of vid_de, and a slot with no entry has a whole line.
    function automatic bit de_at(input int unsigned f, input int unsigned s, input int unsigned h);
        bit listed;
        listed = 1'b0;
        for (int i = 0; i < short_field.size(); i++)
            if (short_field[i] == f && short_slot[i] == s) begin
                if (h >= short_start[i] && h < short_start[i] + short_length[i])
                    return 1'b1;
                listed = 1'b1;
            end
        return !listed && h < ACTIVE;
    endfunction

    function automatic bit edge_here(input int unsigned f, input int unsigned s, input int unsigned h);
        for (int i = 0; i < edge_field.size(); i++)
            if (edge_field[i] == f && edge_slot[i] == s && edge_h[i] == h)
                return 1'b1;
        return 1'b0;
    endfunction

    // An edge at slot 0 of field f comes late, in the blanking line before line 0.
    function automatic bit edge_moved(input int unsigned f);
        for (int i = 0; i < edge_field.size(); i++)
            if ((edge_slot[i] != 0 && edge_field[i] + 1 == f) || (edge_slot[i] == 0 && edge_field[i] == f))
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic toggle_field();
        vid_fld = ~vid_fld;
        if (rst_n && pix_rst_n && $realtime > reset_release_time + 8 * 13.468)
            video_blanked = 1'b0;
    endtask

    initial begin
        lines_per_field = 4;
        gen_field = 0;
        gen_slot = 0;
        gen_h = 0;
        gen_started = 1'b0;
        gen_line = 0;
        gen_lines = 0;
        vid_de = 1'b0;
        vid_fld = 1'b1;
        forever begin
            @(negedge pix_clk);
            if (!gen_started) begin
                gen_started = 1'b1;
            end else if (gen_h < LINE_CLOCKS - 1) begin
                gen_h++;
            end else begin
                gen_h = 0;
                if (gen_slot < lines_per_field) begin
                    gen_slot++;
                end else begin
                    gen_slot = 0;
                    gen_field++;
                end
            end
            if (gen_slot == 0 && gen_h == 0) begin
                lines_per_field = field_lines(gen_field);
                gen_lines = 0;
                if (!edge_moved(gen_field))
                    toggle_field();
            end else if (edge_here(gen_field, gen_slot, gen_h)) begin
                toggle_field();
            end
            if (gen_slot != 0 && de_at(gen_field, gen_slot, gen_h)) begin
                if (!vid_de)
                    gen_line = gen_lines++;
                vid_de = 1'b1;
            end else begin
                vid_de = 1'b0;
            end
        end
    end

    // expected lines
    logic [31:0] lines[LINE_WORDS];
    int          line_ptr;
    logic [9:0]  pal_y[16];
    logic [9:0]  pal_cb[16];
    logic [9:0]  pal_cr[16];
    logic [7:0]  exp_key[ACTIVE];
    logic [3:0]  exp_fill[ACTIVE];
    logic [7:0]  low_key[ACTIVE];
    logic [3:0]  exp_mode;

    task automatic unpack_runs(input int count, input int start, input bit low, output int pixels);
        pixels = 0;
        for (int i = 0; i < count; i++) begin
            for (int j = 0; j < int'(lines[start + i][22:12]); j++) begin
                if (pixels < ACTIVE) begin
                    if (low) begin
                        low_key[pixels] = lines[start + i][11:4];
                    end else begin
                        exp_key[pixels] = lines[start + i][11:4];
                        exp_fill[pixels] = lines[start + i][3:0];
                    end
                end
                pixels++;
            end
        end
    endtask

    // Records come in the order of the lines they describe; a palette record
    // applies to the lines after it.
    task automatic load_line(input int unsigned f, input int unsigned n);
        logic [31:0] word;
        int          pixels;
        bit          low;
        exp_mode = MODE_NONE;
        forever begin
            word = lines[line_ptr];
            if (word[31:28] == 4'h1) begin
                for (int i = 0; i < 16; i++) begin
                    pal_y[i] = lines[line_ptr + 1 + i][29:20];
                    pal_cb[i] = lines[line_ptr + 1 + i][19:10];
                    pal_cr[i] = lines[line_ptr + 1 + i][9:0];
                end
                line_ptr += 17;
            end else if (word[31:28] == 4'h2) begin
                if (word[23:12] > f[11:0] || (word[23:12] == f[11:0] && word[11:0] > n[11:0]))
                    return;
                if (word[23:12] != f[11:0] || word[11:0] != n[11:0]) begin
                    fail($sformatf("expected field %0d line %0d was never shown", word[23:12], word[11:0]));
                end else begin
                    exp_mode = word[27:24];
                    if (lines[line_ptr + 2] != 0) begin
                        low = 1'b0;
                        unpack_runs(int'(lines[line_ptr + 2]), int'(lines[line_ptr + 3]), low, pixels);
                        if (pixels != ACTIVE)
                            fail($sformatf("expected line %0d of field %0d holds %0d pixels", n, f, pixels));
                    end
                    for (int i = 0; i < ACTIVE; i++)
                        low_key[i] = 8'd0;
                    if (lines[line_ptr + 4] != 0) begin
                        low = 1'b1;
                        unpack_runs(int'(lines[line_ptr + 4]), int'(lines[line_ptr + 5]), low, pixels);
                    end
                end
                line_ptr += int'(lines[line_ptr + 1]);
                if (exp_mode != MODE_NONE)
                    return;
            end else begin
                return;
            end
        end
    endtask

    // output monitor
    // hist[i] describes the sample taken i rising edges ago; the outputs after
    // a rising edge show the sample taken LATENCY edges before it. A line's
    // expectation is loaded when its pixel 0 reaches the outputs, because lines
    // may start less than LATENCY edges apart.
    bit          hist_de[LATENCY + 1];
    int          hist_pixel[LATENCY + 1];
    int unsigned hist_field[LATENCY + 1];
    int unsigned hist_line[LATENCY + 1];
    bit          hist_blanked[LATENCY + 1];
    bit          de_before;
    int          pixel;
    int unsigned mon_field;
    int unsigned mon_line;
    int          mismatches_shown;
    logic [3:0]  line_mode;

    initial begin
        for (int i = 0; i <= LATENCY; i++) begin
            hist_de[i] = 1'b0;
            hist_pixel[i] = 0;
            hist_field[i] = 0;
            hist_line[i] = 0;
            hist_blanked[i] = 1'b1;
        end
        de_before = 1'b0;
        pixel = 0;
        mismatches_shown = 0;
        line_mode = MODE_NONE;
        line_ptr = 0;
        exp_mode = MODE_NONE;
        for (int i = 0; i < 16; i++) begin
            pal_y[i] = 10'd64;
            pal_cb[i] = 10'd512;
            pal_cr[i] = 10'd512;
        end
    end

    always @(posedge pix_clk) begin
        for (int i = LATENCY; i > 0; i--) begin
            hist_de[i] = hist_de[i - 1];
            hist_pixel[i] = hist_pixel[i - 1];
            hist_field[i] = hist_field[i - 1];
            hist_line[i] = hist_line[i - 1];
            hist_blanked[i] = hist_blanked[i - 1];
        end
        if (vid_de && !de_before)
            pixel = 0;
        else if (vid_de)
            pixel++;
        hist_de[0] = vid_de;
        hist_pixel[0] = pixel;
        hist_field[0] = gen_field;
        hist_line[0] = gen_line;
        hist_blanked[0] = video_blanked;
        de_before = vid_de;
        if (hist_de[LATENCY] && hist_pixel[LATENCY] == 0) begin
            mon_field = hist_field[LATENCY];
            mon_line = hist_line[LATENCY];
            if (trace)
                $display("line: field %0d line %0d at %0.1f ns, previous line %0d lit pixels", mon_field, mon_line,
                         $realtime, lit_pixels);
            lit_pixels = 0;
            load_line(mon_field, mon_line);
            line_mode = hist_blanked[LATENCY] ? MODE_BLANK : exp_mode;
        end
    end

    function automatic bit pixel_in_reset();
        return !rst_n || !pix_rst_n || $realtime < reset_release_time + 6 * 13.468;
    endfunction

    task automatic mismatch(input string what, input int k, input logic [9:0] key_expected,
                            input logic [19:0] fill_expected);
        if (mismatches_shown < 8)
            fail($sformatf("field %0d line %0d pixel %0d %s: key %03h fill %05h, expected key %03h fill %05h",
                           mon_field, mon_line, k, what, vid_key, vid_fill, key_expected, fill_expected));
        else
            errors++;
        mismatches_shown++;
    endtask

    bit trace;
    bit keep_going;
    int lit_pixels;

    initial begin
        trace = $test$plusargs("trace");
        keep_going = $test$plusargs("keep_going");
        lit_pixels = 0;
    end

    always @(negedge pix_clk) begin
        int          k;
        logic [7:0]  key_got;
        logic [9:0]  key_expected;
        logic [19:0] fill_expected;
        if (judging && !finished) begin
            k = hist_pixel[LATENCY];
            key_got = vid_key[9:2];
            lit_pixels += (vid_key != 10'd0);
            if (vid_key[1:0] != vid_key[9:8])
                mismatch("key low bits", k, {key_got, key_got[7:6]}, vid_fill);
            if (!rst_n || !pix_rst_n) begin
                if (vid_key != 10'd0)
                    mismatch("key during reset", k, 10'd0, vid_fill);
            end else if (!hist_de[LATENCY]) begin
                if (vid_key != 10'd0 || (!pixel_in_reset() && vid_fill != BLACK))
                    mismatch("outside active pixels", k, 10'd0, BLACK);
            end else if (line_mode == MODE_BLANK || video_blanked) begin
                if (vid_key != 10'd0 || (!pixel_in_reset() && vid_fill != BLACK))
                    mismatch("blank line", k, 10'd0, BLACK);
                checked_blank += (k == 0);
            end else if (line_mode == MODE_KEY0) begin
                if (vid_key != 10'd0)
                    mismatch("key 0 line", k, 10'd0, vid_fill);
            end else if (line_mode == MODE_EXACT || line_mode == MODE_RELAXED) begin
                key_expected = {exp_key[k], exp_key[k][7:6]};
                fill_expected[19:10] = pal_y[exp_fill[k]];
                fill_expected[9:0] = (k % 2 == 0) ? pal_cb[exp_fill[k]] : pal_cr[exp_fill[k - 1]];
                if (line_mode == MODE_EXACT) begin
                    if (vid_key != key_expected || vid_fill != fill_expected)
                        mismatch("", k, key_expected, fill_expected);
                    checked_exact += (k == 0);
                end else begin
                    // A tile that missed only lowers the key, so the key lies between the
                    // line with every tile and the line with only the certain ones. Where
                    // every layer is clear the fill is known exactly.
                    if (key_got > exp_key[k])
                        mismatch("key above the model (relaxed)", k, key_expected, fill_expected);
                    if (key_got < low_key[k])
                        mismatch("key below the cached tiles (relaxed)", k, {low_key[k], low_key[k][7:6]}, fill_expected);
                    if (exp_key[k] == 0 && vid_fill[19:10] != fill_expected[19:10])
                        mismatch("luma (relaxed)", k, key_expected, fill_expected);
                    if (exp_key[k] == 0 && (k % 2 == 0 || exp_key[k - 1] == 0) && vid_fill[9:0] != fill_expected[9:0])
                        mismatch("chroma (relaxed)", k, key_expected, fill_expected);
                    checked_relaxed += (k == 0);
                end
            end
        end
    end

    // forwarded clock
    // Each level is judged as sampled at the pix_clk edge that ends it, so the check
    // needs no time step of its own.
    assert property (@(posedge pix_clk) disable iff (!judging) !vid_clk_out)
        else fail("vid_clk_out does not follow pix_clk");

    assert property (@(negedge pix_clk) disable iff (!judging) vid_clk_out)
        else fail("vid_clk_out does not follow pix_clk");

    // reset and interrupt rules
    bit irq_quiet;

    always @(posedge host_clk) begin
        if (judging && (!rst_n || !host_rst_n) && host_ready)
            fail($sformatf("host_ready high while the host port is in reset (rst_n %b, host_rst_n %b)", rst_n, host_rst_n));
    end

    always @(negedge rst_n or negedge host_rst_n) begin
        #0.1ns;
        if (judging && host_ready)
            fail("host_ready still high after a reset was asserted");
    end

    assert property (@(posedge host_clk) disable iff (!judging || !irq_quiet || irq_select != 0) !irq)
        else fail("irq raised while no status bit is expected");

    assert property (@(negedge pix_clk) disable iff (!judging) (!rst_n || !pix_rst_n) |-> vid_key == 10'd0)
        else fail("key not 0 while the pixel domain is in reset");

    // Sampled at the falling edge, vid_de is the value the chip took at the rising
    // edge before, so a key may only follow an active sample by exactly 4 edges.
    assert property (@(negedge pix_clk) disable iff (!judging || !rst_n || !pix_rst_n) !$past(vid_de, LATENCY) |-> vid_key == 10'd0)
        else fail("key outside the 4-clock window of an active sample");

    // interrupt reads
    int irq_select;

    // The quiet check covers select 0 only, so the bench's copy of the select
    // leaves 0 before the packet and returns to 0 once the chip has followed.
    task automatic select_irq(input int select);
        int target;
        if (select != 0)
            irq_select = select;
        send({1'b1, 16'h9001});
        send({1'b0, 16'(select)});
        target = host_pushed;
        while (host_accepted < target)
            @(posedge host_clk);
        repeat (6) @(posedge host_clk);
        #1ns;
        irq_select = select;
    endtask

    task automatic wait_irq();
        while (host_accepted < host_pushed)
            @(posedge host_clk);
        repeat (6) @(posedge host_clk);
        #1ns;
    endtask

    task automatic read_value(input int base, input int bits, output int value);
        value = 0;
        for (int i = 0; i < bits; i++) begin
            select_irq(base + i);
            value |= int'(irq) << i;
        end
    endtask

    // commit hold check
    task automatic check_held(input int unsigned f);
        realtime since;
        since = $realtime + 1000.0;
        while (gen_field < f) begin
            @(posedge host_clk);
            if ($realtime > since && host_ready)
                fail($sformatf("host_ready high before field %0d applied the commit", f));
        end
        if (host_queue.size() == 0)
            fail("commit hold check has no words waiting");
    endtask

    task automatic check_flowing(input int unsigned accepted_before);
        realtime start;
        start = $realtime;
        while (host_accepted <= accepted_before) begin
            @(posedge host_clk);
            if ($realtime - start > 2000.0) begin
                fail("host words still held 2 us after the field start");
                return;
            end
        end
    endtask

    // figures
    function automatic string figure_name(input int id);
        case (id)
            0: return "cold_line_start_ns";
            1: return "cold_line_end_ns";
            2: return "busy_line_start_ns";
            3: return "busy_line_end_ns";
            4: return "blit_cycles";
            5: return "failed_allocations";
            6: return "one_layer_cycles";
            7: return "overlap_cycles";
            8: return "narrow_cycles";
            9: return "blank_cycles";
            10: return "offscreen_cycles";
            11: return "skipped_cycles";
            default: return $sformatf("figure_%0d", id);
        endcase
    endfunction

    // script interpreter
    logic [63:0] script[SCRIPT_WORDS];
    realtime     limit_ns;

    task automatic wait_position(input int unsigned f, input int unsigned s, input int unsigned h);
        if (gen_field > f || (gen_field == f && (gen_slot > s || (gen_slot == s && gen_h > h)))) begin
            fail($sformatf("script late for field %0d slot %0d pixel %0d (now field %0d slot %0d pixel %0d)",
                           f, s, h, gen_field, gen_slot, gen_h));
            return;
        end
        while (!(gen_field == f && gen_slot == s && gen_h == h))
            @(posedge pix_clk);
    endtask

    task automatic reset_assert(input logic [2:0] mask);
        if (trace)
            $display("reset: assert %03b at %0.3f ns", mask, $realtime);
        if (mask[0])
            rst_n = 1'b0;
        if (mask[1])
            host_rst_n = 1'b0;
        if (mask[2])
            pix_rst_n = 1'b0;
        if (mask[0] || mask[2])
            video_blanked = 1'b1;
        if (mask[0] || mask[1])
            host_cut_packet();
    endtask

    task automatic reset_release(input logic [2:0] mask);
        if (trace)
            $display("reset: release %03b at %0.3f ns", mask, $realtime);
        if (mask[0])
            rst_n = 1'b1;
        if (mask[1])
            host_rst_n = 1'b1;
        if (mask[2])
            pix_rst_n = 1'b1;
        if (mask[0] || mask[2])
            reset_release_time = $realtime;
    endtask

    task automatic reset_pulse(input logic [2:0] mask, input longint length_ps);
        reset_assert(mask);
        #(length_ps * 1ps);
        reset_release(mask);
    endtask

    task automatic run_script();
        logic [63:0] cmd;
        logic [55:0] arg;
        int          value;
        int          pc;
        pc = 0;
        forever begin
            cmd = script[pc];
            arg = cmd[63:8];
            pc++;
            case (cmd[7:0])
                OP_SEND: send(arg[16:0]);
                OP_AT: wait_position(int'(arg[55:40]), int'(arg[39:24]), int'(arg[23:0]));
                OP_DRAIN: drain();
                OP_DELAY: #(arg[39:0] * 1ps);
                OP_RESET: reset_pulse(arg[2:0], longint'(arg[47:8]));
                OP_ASSERT: reset_assert(arg[2:0]);
                OP_RELEASE: reset_release(arg[2:0]);
                OP_IRQ: begin
                    if (arg[10])
                        wait_irq();
                    else
                        select_irq(int'(arg[4:0]));
                    if (arg[9] && irq != arg[8])
                        fail($sformatf("irq %0b with select %0d, expected %0b", irq, irq_select, arg[8]));
                end
                OP_READ: begin
                    read_value(int'(arg[4:0]), int'(arg[12:8]), value);
                    case (arg[15:13])
                        3'd0: $display("FIGURE %s %0d", figure_name(int'(arg[23:16])), value);
                        3'd1: if (value != int'(arg[55:24]))
                            fail($sformatf("%s reads %0d, expected %0d", figure_name(int'(arg[23:16])), value, arg[55:24]));
                        3'd2: if (value < int'(arg[55:24]))
                            fail($sformatf("%s reads %0d, expected at least %0d", figure_name(int'(arg[23:16])), value, arg[55:24]));
                        3'd3: if (value > int'(arg[55:24]))
                            fail($sformatf("%s reads %0d, expected at most %0d", figure_name(int'(arg[23:16])), value, arg[55:24]));
                        3'd5: if (value < int'(arg[39:24]) || value > int'(arg[55:40]))
                            fail($sformatf("%s reads %0d, expected %0d to %0d", figure_name(int'(arg[23:16])),
                                           value, arg[39:24], arg[55:40]));
                        default: begin
                            $display("FIGURE %s %0d", figure_name(int'(arg[23:16])), value);
                            if (value < int'(arg[39:24]) || value > int'(arg[55:40]))
                                fail($sformatf("%s reads %0d, outside %0d to %0d", figure_name(int'(arg[23:16])),
                                               value, arg[39:24], arg[55:40]));
                        end
                    endcase
                    if (arg[15:13] != 3'd0 && arg[15:13] != 3'd4)
                        $display("read %s = %0d", figure_name(int'(arg[23:16])), value);
                end
                OP_MARK: $display("FIGURE %s %0d", figure_name(int'(arg[7:0])), longint'($realtime));
                OP_QUIET: irq_quiet = arg[0];
                OP_HELD: check_held(int'(arg[15:0]));
                OP_FLOWING: check_flowing(int'(arg[31:0]) + host_accepted);
                OP_VIDEO: begin
                    video_field.push_back(int'(arg[55:40]));
                    video_lines.push_back(int'(arg[15:0]));
                end
                OP_SHORT: begin
                    short_field.push_back(int'(arg[55:40]));
                    short_slot.push_back(int'(arg[39:24]));
                    short_start.push_back(int'(arg[23:12]));
                    short_length.push_back(int'(arg[11:0]));
                end
                OP_FIELD: begin
                    edge_field.push_back(int'(arg[55:40]));
                    edge_slot.push_back(int'(arg[39:24]));
                    edge_h.push_back(int'(arg[23:0]));
                end
                OP_TEST: test_mode = arg[0];
                OP_LIMIT: limit_ns = real'(arg[39:0]);
                OP_END: return;
                default: begin
                    fail($sformatf("unknown script word %016h at %0d", cmd, pc - 1));
                    return;
                end
            endcase
            if (errors > 20 && !keep_going)
                return;
        end
    endtask

    // run control
    initial begin
        errors = 0;
        checked_exact = 0;
        checked_relaxed = 0;
        checked_blank = 0;
        judging = 1'b0;
        finished = 1'b0;
        irq_quiet = 1'b0;
        irq_select = 0;
        limit_ns = 1_000_000.0;
        for (int i = 0; i < SCRIPT_WORDS; i++)
            script[i] = {56'd0, OP_END};
        for (int i = 0; i < LINE_WORDS; i++)
            lines[i] = 32'hF000_0000;
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL no +test=NAME given");
            $finish;
        end
        $readmemh({"tests/cases/", test_name, "_script.hex"}, script);
        $readmemh({"tests/cases/", test_name, "_lines.hex"}, lines);
        if (script[0][7:0] == OP_END) begin
            $display("BENCH FAIL no script for test %s", test_name);
            $finish;
        end
        // Flops whose reset net starts low see no falling edge, so nothing is judged
        // before the first edge of every clock has cleared them.
        fork
            begin
                #30ns;
                judging = 1'b1;
                sram_select::judging = 1'b1;
            end
        join_none
        #1ns;
        run_script();
        finished = 1'b1;
        if (lines[line_ptr][31:28] == 4'h2)
            fail($sformatf("expected line of field %0d line %0d was never reached",
                           lines[line_ptr][23:12], lines[line_ptr][11:0]));
        $display("lines checked: %0d exact, %0d relaxed, %0d blank", checked_exact, checked_relaxed, checked_blank);
        // Every SRAM must run the project's model, which carries the select check.
        $display("SRAMs under the select check: %0d", sram_select::srams);
        if (sram_select::srams != SRAMS)
            fail($sformatf("%0d SRAMs ran the select check, expected %0d", sram_select::srams, SRAMS));
        errors += sram_select::errors;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        #1ns;
        wait (limit_ns > 0);
        while ($realtime < limit_ns && !finished)
            #10us;
        if (!finished) begin
            $display("BENCH FAIL watchdog at %0t ns", $realtime);
            $error("watchdog");
            $finish;
        end
    end

endmodule
