// Four-state check: no control output of the chip is unknown once a reset has acted

`timescale 1ns / 1ps

module xprop_tb;

    localparam int LINES = 8;
    localparam int LINE_CLOCKS = 100;
    localparam int ACTIVE = 64;

    logic        core_clk = 0;
    logic        pix_clk = 0;
    logic        host_clk = 0;
    logic        rst_n = 0;
    logic        host_rst_n = 0;
    logic        pix_rst_n = 0;
    logic [15:0] host_data = 0;
    logic        host_valid = 0;
    logic        vid_de = 0;
    logic        vid_fld = 0;
    wire         irq;
    wire         host_ready;
    wire         vid_clk_out;
    wire  [9:0]  vid_key;
    wire  [19:0] vid_fill;

    okenite_chip dut (
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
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

    // clocks at their functional periods, split into whole picoseconds
    always #4.166 core_clk = ~core_clk;
    always #6.734 pix_clk = ~pix_clk;
    always #12.5 host_clk = ~host_clk;

    // From the end of the first reset's minimum length (8 host clocks) on, every output is
    // sampled each nanosecond, a quarter nanosecond off the whole-nanosecond grid.
    int  unknown = 0;
    int  samples = 0;

    initial begin
        #200.25;
        forever begin
            samples++;
            if ($isunknown({host_ready, irq, vid_key, vid_fill, vid_clk_out})) begin
                if (unknown < 10)
                    $display("unknown at %0t ps: host_ready %b irq %b vid_key %b vid_fill %b vid_clk_out %b",
                             $time, host_ready, irq, vid_key, vid_fill, vid_clk_out);
                unknown++;
            end
            #1;
        end
    end

    task automatic pixel_clocks(int count);
        repeat (count) @(posedge pix_clk);
    endtask

    // video lines: a field edge one line ahead of line 0, then short lines
    task automatic video(int lines);
        pixel_clocks(LINE_CLOCKS);
        vid_fld <= ~vid_fld;
        for (int line = 0; line < lines; line++) begin
            pixel_clocks(LINE_CLOCKS - ACTIVE);
            vid_de <= 1;
            pixel_clocks(ACTIVE);
            vid_de <= 0;
        end
    endtask

    initial begin
        // all three resets together, for 16 host clocks
        #400;
        @(negedge host_clk);
        rst_n = 1;
        host_rst_n = 1;
        pix_rst_n = 1;
        video(LINES);

        // the pixel domain alone, in the middle of a line
        pixel_clocks(LINE_CLOCKS - ACTIVE);
        vid_de <= 1;
        pixel_clocks(ACTIVE / 2);
        pix_rst_n = 0;
        pixel_clocks(16);
        pix_rst_n = 1;
        vid_de <= 0;
        video(2);

        // the host domain alone
        @(negedge host_clk);
        host_rst_n = 0;
        repeat (16) @(negedge host_clk);
        host_rst_n = 1;
        video(2);

        if (unknown == 0) begin
            $display("XPROP PASS: %0d samples of every control output, none unknown", samples);
        end else begin
            $display("XPROP FAIL: %0d of %0d samples hold an unknown control output", unknown, samples);
            $error("unknown control outputs");
        end
        $finish;
    end

endmodule
