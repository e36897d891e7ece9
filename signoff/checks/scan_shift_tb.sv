// Scan shift through all 16 chains of the chip netlist at once

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int EXTRA = 64;
    localparam time HALF = 20ns;

    logic        core_clk = 0;
    logic        pix_clk = 0;
    logic        host_clk = 0;
    logic        rst_n = 1;
    logic        host_rst_n = 1;
    logic        pix_rst_n = 1;
    logic        scan_en = 1;
    logic        test_mode = 1;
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
        .scan_en     (scan_en),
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

    // The bit that enters chain k at step n: a hash, so that every chain sees its own
    // irregular runs of ones and zeros.
    function automatic logic pattern(int chain, int step);
        int unsigned value;
        value = (step + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
        value = value ^ (value >> 15);
        value = value * 32'h2C1B3C6D;
        return value[13];
    endfunction

    int length [CHAINS];
    int checked [CHAINS];
    int wrong [CHAINS];
    int longest;
    int errors;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $display("SCAN FAIL: no +length%0d", chain);
                $finish;
            end
            if (length[chain] > longest) longest = length[chain];
            checked[chain] = 0;
            wrong[chain] = 0;
        end

        // In shift mode the reset pads reach the registers directly, so they stay high.
        // Every clock pad takes the same 25 MHz edge, since no chain mixes domains.
        for (int step = 0; step < longest + EXTRA; step++) begin
            for (int chain = 0; chain < CHAINS; chain++) host_data[chain] = pattern(chain, step);
            #HALF;
            core_clk = 1;
            pix_clk = 1;
            host_clk = 1;
            #HALF;
            core_clk = 0;
            pix_clk = 0;
            host_clk = 0;

            // After step + 1 edges, chain k shows the bit that entered length[k] edges ago.
            for (int chain = 0; chain < CHAINS; chain++) begin
                int entered;
                entered = step + 1 - length[chain];
                if (entered >= 0) begin
                    checked[chain]++;
                    if (vid_fill[chain] !== pattern(chain, entered)) begin
                        if (wrong[chain] == 0)
                            $display("chain %0d: step %0d shows %b, expected %b", chain, step, vid_fill[chain], pattern(chain, entered));
                        wrong[chain]++;
                    end
                end
            end
        end

        errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d registers, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], wrong[chain]);
            errors += wrong[chain];
        end
        if (errors == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL: %0d bits wrong", errors);
        $finish;
    end

endmodule
