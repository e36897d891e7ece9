# okenite-cg pad order
# Each side is listed in the direction of its pad row: north and south from west to east,
# east and west from south to north. Every pad gets an equal share of its side, and the gaps
# between pads take I/O fillers, so no supply pad abuts another pad.
#
# west: host port, with host_data[0] (scan input of the host chain) nearest the host logic
# north: core clock near the spine, resets and test over the east half
# east: pixel clock, references and forwarded clock at the south-east corner, then the upper
#       fill bits and the key, each group between an I/O supply pair
# south: lower fill bits, which are also the scan outputs, in bus order

set pad_order(west) {
    u_pad_host_data_15 u_pad_host_data_14 u_pad_host_data_13 u_pad_host_data_12
    u_pad_host_data_11 u_pad_host_data_10 u_pad_host_data_9 u_pad_host_data_8
    u_pad_vss_west_0
    u_pad_host_data_7 u_pad_host_data_6 u_pad_host_data_5 u_pad_host_data_4
    u_pad_host_data_3 u_pad_host_data_2 u_pad_host_data_1 u_pad_host_data_0
    u_pad_vdd_west_0
    u_pad_host_rst_n u_pad_host_clk u_pad_host_valid
    u_pad_iovss_west_0 u_pad_host_ready u_pad_iovdd_west_0
}

set pad_order(north) {
    u_pad_vdd_north_0 u_pad_iovdd_north_0 u_pad_vss_north_0 u_pad_iovss_north_0
    u_pad_vdd_north_1
    u_pad_core_clk u_pad_rst_n u_pad_scan_en u_pad_test_mode u_pad_irq
    u_pad_vss_north_1
}

set pad_order(east) {
    u_pad_vid_fld u_pad_vid_de u_pad_pix_clk u_pad_pix_rst_n u_pad_vid_clk_out
    u_pad_iovdd_east_0
    u_pad_vid_fill_16 u_pad_vid_fill_17 u_pad_vid_fill_18 u_pad_vid_fill_19
    u_pad_iovss_east_0 u_pad_vdd_east_0
    u_pad_vid_key_0 u_pad_vid_key_1 u_pad_vid_key_2 u_pad_vid_key_3 u_pad_vid_key_4
    u_pad_iovdd_east_1
    u_pad_vid_key_5 u_pad_vid_key_6 u_pad_vid_key_7 u_pad_vid_key_8 u_pad_vid_key_9
    u_pad_iovss_east_1 u_pad_vss_east_0
}

set pad_order(south) {
    u_pad_vdd_south_0 u_pad_iovdd_south_0
    u_pad_vid_fill_0 u_pad_vid_fill_1 u_pad_vid_fill_2 u_pad_vid_fill_3
    u_pad_iovss_south_0
    u_pad_vid_fill_4 u_pad_vid_fill_5 u_pad_vid_fill_6 u_pad_vid_fill_7
    u_pad_vss_south_0 u_pad_vdd_south_1
    u_pad_vid_fill_8 u_pad_vid_fill_9 u_pad_vid_fill_10 u_pad_vid_fill_11
    u_pad_iovdd_south_1
    u_pad_vid_fill_12 u_pad_vid_fill_13 u_pad_vid_fill_14 u_pad_vid_fill_15
    u_pad_iovss_south_1 u_pad_vss_south_1
}
