// Output stage: palette, line reader, pixel FIFO, pixel side and event receivers

module output_stage (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        link_rst_n,
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        test_mode,
    input  logic        cfg_wr_valid,
    input  logic [1:0]  cfg_wr_target,
    input  logic [6:0]  cfg_wr_index,
    input  logic [47:0] cfg_wr_data,
    input  logic        commit_apply,
    input  logic        show_valid,
    input  logic        show_buffer,
    input  logic [8:0]  show_count,
    output logic [1:0]  lb_rd_valid,
    output logic [8:0]  lb_rd_addr,
    input  logic [1:0]  lb_data_valid,
    input  logic [63:0] lb_rd_data [2],
    output logic        ev_line_end,
    output logic        ev_field_start,
    output logic        ev_field_bit,
    output logic        fifo_underrun,
    input  logic        vid_de,
    input  logic        vid_fld,
    output logic        vid_clk,
    output logic [9:0]  vid_key,
    output logic [19:0] vid_fill
);

    logic [9:0]   active_y [16];
    logic [9:0]   active_cb [16];
    logic [9:0]   active_cr [16];
    logic         active_enable;
    logic         fifo_wr_en;
    logic [113:0] fifo_wr_data;
    logic [3:0]   fifo_wr_free;
    logic         fifo_rd_en;
    logic [113:0] fifo_rd_data;
    logic         fifo_rd_empty;
    logic         line_end_toggle;
    logic         field_toggle;
    logic         field_bit;
    logic         underrun_toggle;

    // the layout takes the forwarded clock from an early tap of the tree
    assign vid_clk = pix_clk;

    // core side
    output_palette u_palette (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .cfg_wr_valid  (cfg_wr_valid),
        .cfg_wr_target (cfg_wr_target),
        .cfg_wr_index  (cfg_wr_index[3:0]),
        .cfg_wr_y      (cfg_wr_data[9:0]),
        .cfg_wr_cb     (cfg_wr_data[25:16]),
        .cfg_wr_cr     (cfg_wr_data[41:32]),
        .cfg_wr_enable (cfg_wr_data[0]),
        .commit_apply  (commit_apply),
        .active_y      (active_y),
        .active_cb     (active_cb),
        .active_cr     (active_cr),
        .active_enable (active_enable)
    );

    output_reader u_reader (
        .clk            (core_clk),
        .rst_n          (link_rst_n),
        .test_mode      (test_mode),
        .show_valid     (show_valid),
        .show_buffer    (show_buffer),
        .show_count     (show_count),
        .ev_field_start (ev_field_start),
        .lb_rd_valid    (lb_rd_valid),
        .lb_rd_addr     (lb_rd_addr),
        .lb_rd_data     (lb_rd_data),
        .active_y       (active_y),
        .active_cb      (active_cb),
        .active_cr      (active_cr),
        .active_enable  (active_enable),
        .fifo_wr_en     (fifo_wr_en),
        .fifo_wr_data   (fifo_wr_data),
        .fifo_wr_free   (fifo_wr_free)
    );

    // pixel FIFO
    async_fifo #(.WIDTH(114), .ADDR_BITS(3)) u_pixel_fifo (
        .wr_clk   (core_clk),
        .wr_rst_n (link_rst_n),
        .wr_en    (fifo_wr_en),
        .wr_data  (fifo_wr_data),
        .wr_full  (),
        .wr_free  (fifo_wr_free),
        .rd_clk   (pix_clk),
        .rd_rst_n (pix_rst_n),
        .rd_en    (fifo_rd_en),
        .rd_data  (fifo_rd_data),
        .rd_empty (fifo_rd_empty)
    );

    // pixel side
    output_pixel u_pixel (
        .clk             (pix_clk),
        .rst_n           (pix_rst_n),
        .test_mode       (test_mode),
        .vid_de          (vid_de),
        .vid_fld         (vid_fld),
        .fifo_rd_en      (fifo_rd_en),
        .fifo_rd_data    (fifo_rd_data),
        .fifo_rd_empty   (fifo_rd_empty),
        .line_end_toggle (line_end_toggle),
        .field_toggle    (field_toggle),
        .field_bit       (field_bit),
        .underrun_toggle (underrun_toggle),
        .vid_key         (vid_key),
        .vid_fill        (vid_fill)
    );

    // events into the core
    output_event_receiver u_line_end (
        .clk    (core_clk),
        .rst_n  (link_rst_n),
        .toggle (line_end_toggle),
        .pulse  (ev_line_end)
    );

    output_event_receiver u_field_start (
        .clk    (core_clk),
        .rst_n  (link_rst_n),
        .toggle (field_toggle),
        .pulse  (ev_field_start)
    );

    output_event_receiver u_underrun (
        .clk    (core_clk),
        .rst_n  (link_rst_n),
        .toggle (underrun_toggle),
        .pulse  (fifo_underrun)
    );

    // The field bit changes a pixel clock ahead of its toggle and then holds
    // for a line or more, so it is settled here before ev_field_start.
    synchronizer u_field_bit_sync (
        .clk   (core_clk),
        .rst_n (link_rst_n),
        .d     (field_bit),
        .q     (ev_field_bit)
    );

endmodule
