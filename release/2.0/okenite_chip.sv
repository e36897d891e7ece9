// okenite-cg chip: pad ring around the core

module okenite_chip (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    output logic        irq,
    input  logic        host_clk,
    input  logic        host_rst_n,
    input  logic [15:0] host_data,
    input  logic        host_valid,
    output logic        host_ready,
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        vid_de,
    input  logic        vid_fld,
    output logic        vid_clk_out,
    output logic [9:0]  vid_key,
    output logic [19:0] vid_fill
);

    logic        core_clk_core;
    logic        rst_n_core;
    logic        scan_en_core;
    logic        test_mode_core;
    logic        irq_core;
    logic        host_clk_core;
    logic        host_rst_n_core;
    logic [15:0] host_data_core;
    logic        host_valid_core;
    logic        host_ready_core;
    logic        pix_clk_core;
    logic        pix_rst_n_core;
    logic        vid_de_core;
    logic        vid_fld_core;
    logic        vid_clk_core;
    logic [9:0]  vid_key_core;
    logic [19:0] vid_fill_core;
    logic [15:0] scan_out;
    logic        vid_clk_pad;
    logic [9:0]  vid_key_pad;
    logic [19:0] vid_fill_pad;

    // west: host port
    sg13g2_IOPadIn u_pad_host_clk (.pad(host_clk), .p2c(host_clk_core));
    sg13g2_IOPadIn u_pad_host_rst_n (.pad(host_rst_n), .p2c(host_rst_n_core));
    sg13g2_IOPadIn u_pad_host_data_0 (.pad(host_data[0]), .p2c(host_data_core[0]));
    sg13g2_IOPadIn u_pad_host_data_1 (.pad(host_data[1]), .p2c(host_data_core[1]));
    sg13g2_IOPadIn u_pad_host_data_2 (.pad(host_data[2]), .p2c(host_data_core[2]));
    sg13g2_IOPadIn u_pad_host_data_3 (.pad(host_data[3]), .p2c(host_data_core[3]));
    sg13g2_IOPadIn u_pad_host_data_4 (.pad(host_data[4]), .p2c(host_data_core[4]));
    sg13g2_IOPadIn u_pad_host_data_5 (.pad(host_data[5]), .p2c(host_data_core[5]));
    sg13g2_IOPadIn u_pad_host_data_6 (.pad(host_data[6]), .p2c(host_data_core[6]));
    sg13g2_IOPadIn u_pad_host_data_7 (.pad(host_data[7]), .p2c(host_data_core[7]));
    sg13g2_IOPadIn u_pad_host_data_8 (.pad(host_data[8]), .p2c(host_data_core[8]));
    sg13g2_IOPadIn u_pad_host_data_9 (.pad(host_data[9]), .p2c(host_data_core[9]));
    sg13g2_IOPadIn u_pad_host_data_10 (.pad(host_data[10]), .p2c(host_data_core[10]));
    sg13g2_IOPadIn u_pad_host_data_11 (.pad(host_data[11]), .p2c(host_data_core[11]));
    sg13g2_IOPadIn u_pad_host_data_12 (.pad(host_data[12]), .p2c(host_data_core[12]));
    sg13g2_IOPadIn u_pad_host_data_13 (.pad(host_data[13]), .p2c(host_data_core[13]));
    sg13g2_IOPadIn u_pad_host_data_14 (.pad(host_data[14]), .p2c(host_data_core[14]));
    sg13g2_IOPadIn u_pad_host_data_15 (.pad(host_data[15]), .p2c(host_data_core[15]));
    sg13g2_IOPadIn u_pad_host_valid (.pad(host_valid), .p2c(host_valid_core));
    sg13g2_IOPadOut16mA u_pad_host_ready (.pad(host_ready), .c2p(host_ready_core));

    // north: core clock, reset, test, interrupt
    sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
    sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));

    // east: pixel clock, references, key, upper fill bits
    sg13g2_IOPadIn u_pad_pix_clk (.pad(pix_clk), .p2c(pix_clk_core));
    sg13g2_IOPadIn u_pad_pix_rst_n (.pad(pix_rst_n), .p2c(pix_rst_n_core));
    sg13g2_IOPadIn u_pad_vid_de (.pad(vid_de), .p2c(vid_de_core));
    sg13g2_IOPadIn u_pad_vid_fld (.pad(vid_fld), .p2c(vid_fld_core));
    sg13g2_IOPadOut16mA u_pad_vid_clk_out (.pad(vid_clk_out), .c2p(vid_clk_pad));
    sg13g2_IOPadOut16mA u_pad_vid_key_0 (.pad(vid_key[0]), .c2p(vid_key_pad[0]));
    sg13g2_IOPadOut16mA u_pad_vid_key_1 (.pad(vid_key[1]), .c2p(vid_key_pad[1]));
    sg13g2_IOPadOut16mA u_pad_vid_key_2 (.pad(vid_key[2]), .c2p(vid_key_pad[2]));
    sg13g2_IOPadOut16mA u_pad_vid_key_3 (.pad(vid_key[3]), .c2p(vid_key_pad[3]));
    sg13g2_IOPadOut16mA u_pad_vid_key_4 (.pad(vid_key[4]), .c2p(vid_key_pad[4]));
    sg13g2_IOPadOut16mA u_pad_vid_key_5 (.pad(vid_key[5]), .c2p(vid_key_pad[5]));
    sg13g2_IOPadOut16mA u_pad_vid_key_6 (.pad(vid_key[6]), .c2p(vid_key_pad[6]));
    sg13g2_IOPadOut16mA u_pad_vid_key_7 (.pad(vid_key[7]), .c2p(vid_key_pad[7]));
    sg13g2_IOPadOut16mA u_pad_vid_key_8 (.pad(vid_key[8]), .c2p(vid_key_pad[8]));
    sg13g2_IOPadOut16mA u_pad_vid_key_9 (.pad(vid_key[9]), .c2p(vid_key_pad[9]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_16 (.pad(vid_fill[16]), .c2p(vid_fill_pad[16]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_17 (.pad(vid_fill[17]), .c2p(vid_fill_pad[17]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_18 (.pad(vid_fill[18]), .c2p(vid_fill_pad[18]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_19 (.pad(vid_fill[19]), .c2p(vid_fill_pad[19]));

    // south: lower fill bits
    sg13g2_IOPadOut16mA u_pad_vid_fill_0 (.pad(vid_fill[0]), .c2p(vid_fill_pad[0]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_1 (.pad(vid_fill[1]), .c2p(vid_fill_pad[1]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_2 (.pad(vid_fill[2]), .c2p(vid_fill_pad[2]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_3 (.pad(vid_fill[3]), .c2p(vid_fill_pad[3]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_4 (.pad(vid_fill[4]), .c2p(vid_fill_pad[4]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_5 (.pad(vid_fill[5]), .c2p(vid_fill_pad[5]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_6 (.pad(vid_fill[6]), .c2p(vid_fill_pad[6]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_7 (.pad(vid_fill[7]), .c2p(vid_fill_pad[7]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_8 (.pad(vid_fill[8]), .c2p(vid_fill_pad[8]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_9 (.pad(vid_fill[9]), .c2p(vid_fill_pad[9]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_10 (.pad(vid_fill[10]), .c2p(vid_fill_pad[10]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_11 (.pad(vid_fill[11]), .c2p(vid_fill_pad[11]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_12 (.pad(vid_fill[12]), .c2p(vid_fill_pad[12]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_13 (.pad(vid_fill[13]), .c2p(vid_fill_pad[13]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_14 (.pad(vid_fill[14]), .c2p(vid_fill_pad[14]));
    sg13g2_IOPadOut16mA u_pad_vid_fill_15 (.pad(vid_fill[15]), .c2p(vid_fill_pad[15]));

    // supply pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

    // Scan chain outputs leave on the lower fill pads. The chains are
    // stitched in the layout, which rewires these ties to the chain ends.
    assign scan_out = '0;

    // one mux cell type before every video pad keeps their delays matched
    video_pad_mux u_mux_vid_clk (
        .functional (vid_clk_core),
        .scan       (1'b0),
        .scan_en    (scan_en_core),
        .pad        (vid_clk_pad)
    );

    for (genvar i = 0; i < 10; i++) begin : g_key_mux
        video_pad_mux u_mux (
            .functional (vid_key_core[i]),
            .scan       (1'b0),
            .scan_en    (scan_en_core),
            .pad        (vid_key_pad[i])
        );
    end

    for (genvar i = 0; i < 20; i++) begin : g_fill_mux
        video_pad_mux u_mux (
            .functional (vid_fill_core[i]),
            .scan       (i < 16 ? scan_out[i % 16] : 1'b0),
            .scan_en    (scan_en_core),
            .pad        (vid_fill_pad[i])
        );
    end

    okenite_core u_core (
        .core_clk   (core_clk_core),
        .rst_n      (rst_n_core),
        .host_clk   (host_clk_core),
        .host_rst_n (host_rst_n_core),
        .pix_clk    (pix_clk_core),
        .pix_rst_n  (pix_rst_n_core),
        .test_mode  (test_mode_core),
        .host_data  (host_data_core),
        .host_valid (host_valid_core),
        .host_ready (host_ready_core),
        .irq        (irq_core),
        .vid_de     (vid_de_core),
        .vid_fld    (vid_fld_core),
        .vid_clk    (vid_clk_core),
        .vid_key    (vid_key_core),
        .vid_fill   (vid_fill_core)
    );

endmodule
