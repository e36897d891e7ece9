// okenite-cg core: units and crossings between the host, core and pixel domains

module okenite_core #(
    parameter int CACHE_SETS = 8
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        host_clk,
    input  logic        host_rst_n,
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        test_mode,
    input  logic [15:0] host_data,
    input  logic        host_valid,
    output logic        host_ready,
    output logic        irq,
    input  logic        vid_de,
    input  logic        vid_fld,
    output logic        vid_clk,
    output logic [9:0]  vid_key,
    output logic [19:0] vid_fill
);

    // A slot is {set, way}. Its low three bits pick the bank, and the bank
    // address holds the rest of the slot above the tile's 7-bit word.
    localparam int SLOT_BITS      = $clog2(CACHE_SETS) + 2;
    localparam int BANK_ADDR_BITS = SLOT_BITS + 4;

    // resets
    logic core_rst_n;
    logic host_domain_rst_n;
    logic host_link_rst_n;
    logic pix_domain_rst_n;
    logic pix_link_rst_n;
    logic host_pair_rst_n;
    logic pix_pair_rst_n;

    assign host_pair_rst_n = host_rst_n & rst_n;
    assign pix_pair_rst_n  = pix_rst_n & rst_n;

    reset_sync u_core_reset (
        .clk         (core_clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .rst_n       (core_rst_n)
    );

    reset_sync u_host_reset (
        .clk         (host_clk),
        .async_rst_n (host_pair_rst_n),
        .test_mode   (test_mode),
        .rst_n       (host_domain_rst_n)
    );

    reset_sync #(.SYNC_ASSERT(1'b1)) u_host_link_reset (
        .clk         (core_clk),
        .async_rst_n (host_pair_rst_n),
        .test_mode   (test_mode),
        .rst_n       (host_link_rst_n)
    );

    reset_sync u_pix_reset (
        .clk         (pix_clk),
        .async_rst_n (pix_pair_rst_n),
        .test_mode   (test_mode),
        .rst_n       (pix_domain_rst_n)
    );

    reset_sync #(.SYNC_ASSERT(1'b1)) u_pix_link_reset (
        .clk         (core_clk),
        .async_rst_n (pix_pair_rst_n),
        .test_mode   (test_mode),
        .rst_n       (pix_link_rst_n)
    );

    // host port and host FIFO
    logic        host_fifo_wr_en;
    logic [15:0] host_fifo_wr_data;
    logic        host_fifo_wr_full;
    logic [3:0]  host_fifo_wr_free;
    logic        host_fifo_rd_en;
    logic [15:0] host_fifo_rd_data;
    logic        host_fifo_rd_empty;
    logic        irq_level;

    host_port u_host_port (
        .host_clk     (host_clk),
        .rst_n        (host_domain_rst_n),
        .host_data    (host_data),
        .host_valid   (host_valid),
        .host_ready   (host_ready),
        .irq_level    (irq_level),
        .irq          (irq),
        .fifo_wr_en   (host_fifo_wr_en),
        .fifo_wr_data (host_fifo_wr_data),
        .fifo_wr_free (host_fifo_wr_free)
    );

    async_fifo #(.WIDTH(16), .ADDR_BITS(3)) u_host_fifo (
        .wr_clk   (host_clk),
        .wr_rst_n (host_domain_rst_n),
        .wr_en    (host_fifo_wr_en),
        .wr_data  (host_fifo_wr_data),
        .wr_full  (host_fifo_wr_full),
        .wr_free  (host_fifo_wr_free),
        .rd_clk   (core_clk),
        .rd_rst_n (host_link_rst_n),
        .rd_en    (host_fifo_rd_en),
        .rd_data  (host_fifo_rd_data),
        .rd_empty (host_fifo_rd_empty)
    );

    // packet parser
    logic        outline_wr_valid;
    logic [8:0]  outline_wr_addr;
    logic [63:0] outline_wr_data;
    logic        outline_wr_ready;
    logic        inval_valid;
    logic [5:0]  inval_code;
    logic        cache_flush;
    logic        cfg_wr_valid;
    logic [1:0]  cfg_wr_target;
    logic [6:0]  cfg_wr_index;
    logic [47:0] cfg_wr_data;
    logic        commit_apply;
    logic        alloc_fail;
    logic        blit_underrun;
    logic [11:0] compose_cycles;
    logic        ev_line_end;
    logic        ev_field_start;
    logic        ev_field_bit;
    logic        ev_fifo_underrun;

    packet_parser u_parser (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .link_rst_n       (host_link_rst_n),
        .pix_link_rst_n   (pix_link_rst_n),
        .test_mode        (test_mode),
        .fifo_rd_data     (host_fifo_rd_data),
        .fifo_rd_empty    (host_fifo_rd_empty),
        .fifo_rd_en       (host_fifo_rd_en),
        .outline_wr_valid (outline_wr_valid),
        .outline_wr_addr  (outline_wr_addr),
        .outline_wr_data  (outline_wr_data),
        .outline_wr_ready (outline_wr_ready),
        .inval_valid      (inval_valid),
        .inval_code       (inval_code),
        .cache_flush      (cache_flush),
        .cfg_wr_valid     (cfg_wr_valid),
        .cfg_wr_target    (cfg_wr_target),
        .cfg_wr_index     (cfg_wr_index),
        .cfg_wr_data      (cfg_wr_data),
        .ev_field_start   (ev_field_start),
        .commit_apply     (commit_apply),
        .alloc_fail       (alloc_fail),
        .blit_underrun    (blit_underrun),
        .fifo_underrun    (ev_fifo_underrun),
        .compose_cycles   (compose_cycles),
        .irq_level        (irq_level)
    );

    // outline store
    logic        desc_rd_valid;
    logic [5:0]  desc_rd_addr;
    logic        desc_rd_ready;
    logic        desc_data_valid;
    logic        point_rd_valid;
    logic [8:0]  point_rd_addr;
    logic        point_rd_ready;
    logic        point_data_valid;
    logic [63:0] outline_rd_data;

    outline_store u_outline_store (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .wr_valid         (outline_wr_valid),
        .wr_addr          (outline_wr_addr),
        .wr_data          (outline_wr_data),
        .wr_ready         (outline_wr_ready),
        .desc_rd_valid    (desc_rd_valid),
        .desc_rd_addr     (desc_rd_addr),
        .desc_rd_ready    (desc_rd_ready),
        .desc_data_valid  (desc_data_valid),
        .point_rd_valid   (point_rd_valid),
        .point_rd_addr    (point_rd_addr),
        .point_rd_ready   (point_rd_ready),
        .point_data_valid (point_data_valid),
        .rd_data          (outline_rd_data)
    );

    // glyph cache
    logic                 lookup_valid;
    logic [21:0]          lookup_key;
    logic                 lookup_prefetch;
    logic                 result_valid;
    logic                 result_hit;
    logic [SLOT_BITS-1:0] result_slot;
    logic                 line_start;
    logic                 render_valid;
    logic                 render_ready;
    logic [21:0]          render_key;
    logic [SLOT_BITS-1:0] render_slot;
    logic [3:0]           render_tag;
    logic                 done_valid;
    logic [SLOT_BITS-1:0] done_slot;
    logic [3:0]           done_tag;

    glyph_cache #(.SETS(CACHE_SETS)) u_glyph_cache (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .lookup_valid    (lookup_valid),
        .lookup_key      (lookup_key),
        .lookup_prefetch (lookup_prefetch),
        .result_valid    (result_valid),
        .result_hit      (result_hit),
        .result_slot     (result_slot),
        .line_start      (line_start),
        .flush           (cache_flush),
        .inval_valid     (inval_valid),
        .inval_code      (inval_code),
        .render_valid    (render_valid),
        .render_ready    (render_ready),
        .render_key      (render_key),
        .render_slot     (render_slot),
        .render_tag      (render_tag),
        .done_valid      (done_valid),
        .done_slot       (done_slot),
        .done_tag        (done_tag),
        .alloc_fail      (alloc_fail)
    );

    // scan converter
    logic                      bank_wr_valid;
    logic [2:0]                bank_wr_bank;
    logic [BANK_ADDR_BITS-1:0] bank_wr_addr;
    logic [63:0]               bank_wr_data;
    logic                      bank_wr_ready;
    logic [7:0]                bank_wr_ready_each;

    scan_converter #(
        .ACC_COLUMNS (16),
        .SLOT_BITS   (SLOT_BITS)
    ) u_scan_converter (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .render_valid     (render_valid),
        .render_ready     (render_ready),
        .render_key       (render_key),
        .render_slot      (render_slot),
        .render_tag       (render_tag),
        .point_rd_valid   (point_rd_valid),
        .point_rd_addr    (point_rd_addr),
        .point_rd_ready   (point_rd_ready),
        .point_data_valid (point_data_valid),
        .outline_rd_data  (outline_rd_data),
        .bank_wr_valid    (bank_wr_valid),
        .bank_wr_bank     (bank_wr_bank),
        .bank_wr_addr     (bank_wr_addr),
        .bank_wr_data     (bank_wr_data),
        .bank_wr_ready    (bank_wr_ready),
        .done_valid       (done_valid),
        .done_slot        (done_slot),
        .done_tag         (done_tag)
    );

    assign bank_wr_ready = bank_wr_ready_each[bank_wr_bank];

    // coverage banks and their read channels
    logic [7:0]                bank_rd_valid;
    logic [BANK_ADDR_BITS-1:0] bank_rd_addr;
    logic [7:0]                bank_rd_ready;
    logic [7:0]                bank_data_valid;
    logic [63:0]               bank_data [8];
    logic [2:0]                channel_valid;
    logic [63:0]               channel_data [3];

    for (genvar i = 0; i < 8; i++) begin : g_bank
        coverage_bank #(.ADDR_BITS(BANK_ADDR_BITS)) u_bank (
            .clk        (core_clk),
            .rst_n      (core_rst_n),
            .test_mode  (test_mode),
            .rd_valid   (bank_rd_valid[i]),
            .rd_addr    (bank_rd_addr),
            .rd_ready   (bank_rd_ready[i]),
            .data_valid (bank_data_valid[i]),
            .rd_data    (bank_data[i]),
            .wr_valid   (bank_wr_valid && bank_wr_bank == 3'(i)),
            .wr_addr    (bank_wr_addr),
            .wr_data    (bank_wr_data),
            .wr_ready   (bank_wr_ready_each[i])
        );
    end

    channel_mux #(.BANKS(2)) u_channel_a (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .in_valid  (bank_data_valid[1:0]),
        .in_data   (bank_data[0:1]),
        .out_valid (channel_valid[0]),
        .out_data  (channel_data[0])
    );

    channel_mux #(.BANKS(4)) u_channel_b (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .in_valid  (bank_data_valid[5:2]),
        .in_data   (bank_data[2:5]),
        .out_valid (channel_valid[1]),
        .out_data  (channel_data[1])
    );

    channel_mux #(.BANKS(2)) u_channel_c (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .in_valid  (bank_data_valid[7:6]),
        .in_data   (bank_data[6:7]),
        .out_valid (channel_valid[2]),
        .out_data  (channel_data[2])
    );

    // blitter
    logic        lb_wr_valid;
    logic        lb_wr_buffer;
    logic [8:0]  lb_wr_addr;
    logic [63:0] lb_wr_data;
    logic        show_valid;
    logic        show_buffer;
    logic [8:0]  show_count;

    blitter #(.SLOT_BITS(SLOT_BITS)) u_blitter (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .cfg_wr_valid    (cfg_wr_valid),
        .cfg_wr_target   (cfg_wr_target),
        .cfg_wr_index    (cfg_wr_index),
        .cfg_wr_data     (cfg_wr_data),
        .commit_apply    (commit_apply),
        .ev_line_end     (ev_line_end),
        .ev_field_start  (ev_field_start),
        .ev_field_bit    (ev_field_bit),
        .desc_rd_valid   (desc_rd_valid),
        .desc_rd_addr    (desc_rd_addr),
        .desc_rd_ready   (desc_rd_ready),
        .desc_data_valid (desc_data_valid),
        .outline_rd_data (outline_rd_data),
        .outline_wr_valid(outline_wr_valid),
        .outline_wr_addr (outline_wr_addr),
        .outline_wr_data (outline_wr_data),
        .lookup_valid    (lookup_valid),
        .lookup_key      (lookup_key),
        .lookup_prefetch (lookup_prefetch),
        .result_valid    (result_valid),
        .result_hit      (result_hit),
        .result_slot     (result_slot),
        .line_start      (line_start),
        .bank_rd_valid   (bank_rd_valid),
        .bank_rd_addr    (bank_rd_addr),
        .bank_rd_ready   (bank_rd_ready),
        .channel_valid   (channel_valid),
        .channel_data    (channel_data),
        .lb_wr_valid     (lb_wr_valid),
        .lb_wr_buffer    (lb_wr_buffer),
        .lb_wr_addr      (lb_wr_addr),
        .lb_wr_data      (lb_wr_data),
        .show_valid      (show_valid),
        .show_buffer     (show_buffer),
        .show_count      (show_count),
        .blit_underrun   (blit_underrun),
        .compose_cycles  (compose_cycles)
    );

    // line buffers
    logic [1:0]  lb_rd_valid;
    logic [8:0]  lb_rd_addr;
    logic [1:0]  lb_data_valid;
    logic [63:0] lb_rd_data [2];

    for (genvar i = 0; i < 2; i++) begin : g_line_buffer
        line_buffer u_line_buffer (
            .clk        (core_clk),
            .rst_n      (core_rst_n),
            .test_mode  (test_mode),
            .wr_valid   (lb_wr_valid && lb_wr_buffer == 1'(i)),
            .wr_addr    (lb_wr_addr),
            .wr_data    (lb_wr_data),
            .rd_valid   (lb_rd_valid[i]),
            .rd_addr    (lb_rd_addr),
            .data_valid (lb_data_valid[i]),
            .rd_data    (lb_rd_data[i])
        );
    end

    // output stage
    output_stage u_output_stage (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .link_rst_n     (pix_link_rst_n),
        .pix_clk        (pix_clk),
        .pix_rst_n      (pix_domain_rst_n),
        .test_mode      (test_mode),
        .cfg_wr_valid   (cfg_wr_valid),
        .cfg_wr_target  (cfg_wr_target),
        .cfg_wr_index   (cfg_wr_index),
        .cfg_wr_data    (cfg_wr_data),
        .commit_apply   (commit_apply),
        .show_valid     (show_valid),
        .show_buffer    (show_buffer),
        .show_count     (show_count),
        .lb_rd_valid    (lb_rd_valid),
        .lb_rd_addr     (lb_rd_addr),
        .lb_data_valid  (lb_data_valid),
        .lb_rd_data     (lb_rd_data),
        .ev_line_end    (ev_line_end),
        .ev_field_start (ev_field_start),
        .ev_field_bit   (ev_field_bit),
        .fifo_underrun  (ev_fifo_underrun),
        .vid_de         (vid_de),
        .vid_fld        (vid_fld),
        .vid_clk        (vid_clk),
        .vid_key        (vid_key),
        .vid_fill       (vid_fill)
    );

endmodule
