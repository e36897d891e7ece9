Timed on build/flow64/final.def with the parasitics of build/signoff/okenite64-kit: setup at the slow corner, hold at the fast one. Register names are shown without the cell type that synthesis appends. A crossing group starts at registers only, and a cut group has its hold paths removed by set_false_path -hold.

.. list-table:: Worst path of each group
   :header-rows: 1
   :widths: 14 12 9 5 7 27 27

   * - group
     - mode, check
     - slack, ns
     - cells
     - endpoints
     - start
     - end
   * - core registers
     - func, setup (slow)
     - +0.624
     - 41
     - 38,470
     - ``u_core.u_glyph_cache.write_back_set[1]/Q``
     - ``u_core.u_glyph_cache.push_tag[1]/D``
   * - 
     - func, hold (fast)
     - +0.025
     - 0
     - 38,470
     - ``u_core.g_bank[4].u_bank.write_data[32]/Q``
     - ``u_core.g_bank[4].u_bank.sram_address[8]/SCD``
   * - 
     - shift, setup (slow)
     - +31.341
     - 41
     - 38,470
     - ``u_core.u_glyph_cache.write_back_set[1]/Q``
     - ``u_core.u_glyph_cache.push_tag[1]/D``
   * - 
     - shift, hold (fast)
     - +0.025
     - 0
     - 38,470
     - ``u_core.g_bank[4].u_bank.write_data[32]/Q``
     - ``u_core.g_bank[4].u_bank.sram_address[8]/SCD``
   * - pixel registers
     - func, setup (slow)
     - +6.406
     - 10
     - 485
     - ``u_core.u_output_stage.u_pixel_fifo.rd_binary[1]/Q``
     - ``u_core.u_output_stage.u_pixel.group_fills[64]/D``
   * - 
     - func, hold (fast)
     - +0.095
     - 0
     - 485
     - ``u_core.u_output_stage.u_pixel.pixel_fill[16]/Q``
     - ``u_core.u_output_stage.u_pixel.group_fills[17]/SCD``
   * - 
     - shift, setup (slow)
     - +32.143
     - 10
     - 485
     - ``u_core.u_output_stage.u_pixel_fifo.rd_binary[1]/Q``
     - ``u_core.u_output_stage.u_pixel.group_fills[64]/D``
   * - 
     - shift, hold (fast)
     - +0.095
     - 0
     - 485
     - ``u_core.u_output_stage.u_pixel.pixel_fill[16]/Q``
     - ``u_core.u_output_stage.u_pixel.group_fills[17]/SCD``
   * - host registers
     - func, setup (slow)
     - +18.511
     - 18
     - 319
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][3]/Q``
     - ``u_core.u_host_fifo.wr_gray[2]/D``
   * - 
     - func, hold (fast)
     - +0.159
     - 0
     - 319
     - ``u_core.u_host_fifo.storage[2][13]/Q``
     - ``u_core.u_host_fifo.storage[5][13]/SCD``
   * - 
     - shift, setup (slow)
     - +33.061
     - 18
     - 319
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][3]/Q``
     - ``u_core.u_host_fifo.wr_gray[2]/D``
   * - 
     - shift, hold (fast)
     - +0.159
     - 0
     - 319
     - ``u_core.u_host_fifo.storage[2][13]/Q``
     - ``u_core.u_host_fifo.storage[5][13]/SCD``
   * - SRAM read
     - func, setup (slow)
     - +0.557
     - 1
     - 664
     - ``u_core.g_bank[3].u_bank.g_sram.u_sram.u_macro/A_DOUT[5]``
     - ``u_core.g_bank[3].u_bank.g_sram.u_sram.read_data[5]/D``
   * - 
     - func, hold (fast)
     - +2.000
     - 1
     - 664
     - ``u_core.g_line_buffer[1].u_line_buffer.u_sram.u_macro/A_DOUT[11]``
     - ``u_core.g_line_buffer[1].u_line_buffer.u_sram.read_data[11]/D``
   * - 
     - shift, setup (slow)
     - +31.274
     - 1
     - 664
     - ``u_core.g_bank[3].u_bank.g_sram.u_sram.u_macro/A_DOUT[5]``
     - ``u_core.g_bank[3].u_bank.g_sram.u_sram.read_data[5]/D``
   * - 
     - shift, hold (fast)
     - +2.000
     - 1
     - 664
     - ``u_core.g_line_buffer[1].u_line_buffer.u_sram.u_macro/A_DOUT[11]``
     - ``u_core.g_line_buffer[1].u_line_buffer.u_sram.read_data[11]/D``
   * - SRAM inputs
     - func, setup (slow)
     - +4.996
     - 2
     - 844
     - ``u_core.g_bank[7].u_bank.sram_address[8]/Q``
     - ``u_core.g_bank[7].u_bank.g_sram.u_sram.u_macro/A_ADDR[8]``
   * - 
     - func, hold (fast)
     - +0.022
     - 1
     - 844
     - ``u_core.g_bank[0].u_bank.sram_data[49]/Q``
     - ``u_core.g_bank[0].u_bank.g_sram.u_sram.u_macro/A_DIN[49]``
   * - 
     - shift, setup (slow)
     - +35.713
     - 2
     - 844
     - ``u_core.g_bank[7].u_bank.sram_address[8]/Q``
     - ``u_core.g_bank[7].u_bank.g_sram.u_sram.u_macro/A_ADDR[8]``
   * - 
     - shift, hold (fast)
     - +0.022
     - 1
     - 844
     - ``u_core.g_bank[0].u_bank.sram_data[49]/Q``
     - ``u_core.g_bank[0].u_bank.g_sram.u_sram.u_macro/A_DIN[49]``
   * - tag lookup
     - func, setup (slow)
     - +0.624
     - 41
     - 171
     - ``u_core.u_glyph_cache.write_back_set[1]/Q``
     - ``u_core.u_glyph_cache.push_tag[1]/D``
   * - 
     - func, hold (fast)
     - +0.240
     - 6
     - 171
     - ``u_core.u_blitter.lookup_key[15]/Q``
     - ``u_core.u_glyph_cache.result_slot[5]/D``
   * - 
     - shift, setup (slow)
     - +31.341
     - 41
     - 171
     - ``u_core.u_glyph_cache.write_back_set[1]/Q``
     - ``u_core.u_glyph_cache.push_tag[1]/D``
   * - 
     - shift, hold (fast)
     - +0.240
     - 6
     - 171
     - ``u_core.u_blitter.lookup_key[15]/Q``
     - ``u_core.u_glyph_cache.result_slot[5]/D``
   * - tag lookup, key to hit
     - func, setup (slow)
     - +0.874
     - 29
     - 1
     - ``u_core.u_blitter.lookup_key[1]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - 
     - func, hold (fast)
     - +0.793
     - 10
     - 1
     - ``u_core.u_blitter.lookup_key[15]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - 
     - shift, setup (slow)
     - +31.591
     - 29
     - 1
     - ``u_core.u_blitter.lookup_key[1]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - 
     - shift, hold (fast)
     - +0.793
     - 10
     - 1
     - ``u_core.u_blitter.lookup_key[15]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - host to core
     - func, setup (slow)
     - +3.185 (max delay)
     - 24
     - 117
     - ``u_core.u_host_fifo.storage[2][0]/Q``
     - ``u_core.u_parser.status[0]/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +14.852 (max delay)
     - 24
     - 117
     - ``u_core.u_host_fifo.storage[2][0]/Q``
     - ``u_core.u_parser.status[0]/D``
   * - 
     - shift, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - core to host
     - func, setup (slow)
     - +7.524 (max delay)
     - 0
     - 5
     - ``u_core.u_host_fifo.rd_gray[0]/Q``
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[0][0]/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +19.190 (max delay)
     - 0
     - 5
     - ``u_core.u_host_fifo.rd_gray[0]/Q``
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[0][0]/D``
   * - 
     - shift, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - pixel to core
     - func, setup (slow)
     - +5.814 (max delay)
     - 1
     - 8
     - ``u_core.u_output_stage.u_pixel.line_end_toggle/Q``
     - ``u_core.u_output_stage.u_line_end.u_sync.stage[0]/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +17.481 (max delay)
     - 1
     - 8
     - ``u_core.u_output_stage.u_pixel.line_end_toggle/Q``
     - ``u_core.u_output_stage.u_line_end.u_sync.stage[0]/D``
   * - 
     - shift, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - core to pixel
     - func, setup (slow)
     - +4.180 (max delay)
     - 14
     - 131
     - ``u_core.u_output_stage.u_pixel_fifo.storage[6][113]/Q``
     - ``u_core.u_output_stage.u_pixel.owed_first[1]/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +15.847 (max delay)
     - 14
     - 131
     - ``u_core.u_output_stage.u_pixel_fifo.storage[6][113]/Q``
     - ``u_core.u_output_stage.u_pixel.owed_first[1]/D``
   * - 
     - shift, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - host inputs
     - func, setup (slow)
     - +7.045
     - 8
     - 17
     - ``host_data[9]``
     - ``u_core.u_host_port.fifo_wr_data[9]/D``
   * - 
     - func, hold (fast)
     - +1.784
     - 1
     - 17
     - ``host_data[2]``
     - ``u_core.u_host_port.fifo_wr_data[2]/D``
   * - 
     - shift, setup (slow)
     - +3.934 (max delay)
     - 8
     - 17
     - ``host_data[9]``
     - ``u_core.u_host_port.fifo_wr_data[9]/D``
   * - 
     - shift, hold (fast)
     - +0.077
     - 4
     - 3
     - ``host_valid``
     - ``u_core.u_host_port.fifo_wr_en/D``
   * - host outputs
     - func, setup (slow)
     - +7.269
     - 2
     - 2
     - ``u_core.u_host_port.irq/Q``
     - ``irq``
   * - 
     - func, hold (fast)
     - +1.621
     - 1
     - 2
     - ``u_core.u_host_port.host_ready/Q``
     - ``host_ready``
   * - 
     - shift, setup (slow)
     - +22.819
     - 2
     - 2
     - ``u_core.u_host_port.irq/Q``
     - ``irq``
   * - 
     - shift, hold (fast)
     - +1.621
     - 1
     - 2
     - ``u_core.u_host_port.host_ready/Q``
     - ``host_ready``
   * - video inputs
     - func, setup (slow)
     - +2.120
     - 5
     - 2
     - ``vid_fld``
     - ``u_core.u_output_stage.u_pixel.fld_in/D``
   * - 
     - func, hold (fast)
     - +0.128
     - 5
     - 2
     - ``vid_de``
     - ``u_core.u_output_stage.u_pixel.de_in/D``
   * - 
     - shift, setup (slow)
     - +26.607
     - 5
     - 2
     - ``vid_fld``
     - ``u_core.u_output_stage.u_pixel.fld_in/D``
   * - 
     - shift, hold (fast)
     - +0.128
     - 5
     - 2
     - ``vid_de``
     - ``u_core.u_output_stage.u_pixel.de_in/D``
   * - video outputs
     - func, setup (slow)
     - +1.520
     - 3
     - 30
     - ``u_core.u_output_stage.u_pixel.vid_fill[9]/Q``
     - ``vid_fill[9]``
   * - 
     - func, hold (fast)
     - +0.287
     - 2
     - 30
     - ``u_core.u_output_stage.u_pixel.vid_key[9]/Q``
     - ``vid_key[9]``
   * - 
     - shift, setup (slow)
     - +18.522
     - 5
     - 16
     - ``u_core.u_glyph_cache.u_render_queue.storage[3][10]/Q``
     - ``vid_fill[2]``
   * - 
     - shift, hold (fast)
     - +2.048
     - 4
     - 16
     - ``u_core.u_host_fifo.storage[2][0]/Q``
     - ``vid_fill[0]``
   * - scan chain heads
     - func, setup (slow)
     - +0.975 (max delay)
     - 11
     - 16
     - ``host_data[4]``
     - ``u_core.u_glyph_cache.g_set[6].order[1]/SCD``
   * - 
     - func, hold (fast)
     - +2.085
     - 2
     - 1
     - ``host_data[0]``
     - ``u_core.u_host_port.fifo_wr_data[6]/SCD``
   * - 
     - shift, setup (slow)
     - +25.084
     - 10
     - 16
     - ``host_data[5]``
     - ``u_core.u_scan_converter.g_entry[1].entry[8]/SCD``
   * - 
     - shift, hold (fast)
     - +0.085
     - 2
     - 16
     - ``host_data[0]``
     - ``u_core.u_host_port.fifo_wr_data[6]/SCD``
   * - reset pads into logic
     - func, setup (slow)
     - +14.765 (max delay)
     - 13
     - 2
     - ``rst_n``
     - ``u_core.u_pix_link_reset.stage_1/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +2.758 (max delay)
     - 30
     - 220
     - ``pix_rst_n``
     - ``u_core.u_blitter.u_settings.g_layer[0].g_entry[30].u_entry_active_gate.u_cell/GATE``
   * - 
     - shift, hold (fast)
     - +0.580
     - 21
     - 218
     - ``rst_n``
     - ``u_core.u_host_fifo.rd_binary[0]/D``
   * - reset recovery and removal
     - func, setup (slow)
     - +3.563
     - 19
     - 10,451
     - ``u_core.u_core_reset.stage_2/Q``
     - ``u_core.u_channel_b.out_data[55]/RESET_B``
   * - 
     - func, hold (fast)
     - +0.342
     - 3
     - 10,445
     - ``u_core.u_host_reset.stage_2/Q``
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][0]/RESET_B``
   * - 
     - shift, setup (slow)
     - +2.654 (max delay)
     - 30
     - 10,451
     - ``rst_n``
     - ``u_core.u_channel_c.out_data[54]/RESET_B``
   * - 
     - shift, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 

.. list-table:: Endpoints that each exception reaches
   :header-rows: 1
   :widths: 6 10 26 8 20 30

   * - mode
     - line
     - exception
     - endpoints
     - by kind
     - reason
   * - func
     - func.sdc:72
     - ``set_max_delay 20.0 -ignore_clock_latency -from host_data[1] -to pix_clk``
     - 1
     - SCD 1
     - host_data[1] to host_data[15] also enter the pixel and core scan chains, but only at the scan inputs of their first registers, which scan_en holds off in functional use. These paths keep a loose bound and no hold check.
   * - func
     - func.sdc:73
     - ``set_false_path -hold -from host_data[1] -to pix_clk``
     - 1
     - SCD 1
     - as above
   * - func
     - func.sdc:74
     - ``set_max_delay 20.0 -ignore_clock_latency -from 14 ports -to core_clk``
     - 14
     - SCD 14
     - as above
   * - func
     - func.sdc:75
     - ``set_false_path -hold -from 14 ports -to core_clk``
     - 14
     - SCD 14
     - as above
   * - func
     - func.sdc:86
     - ``set_max_delay 20.0 -ignore_clock_latency -from rst_n host_rst_n pix_rst_n``
     - 16
     - D 2; RESET_B 6; other 8 (sg13g2_mux2_2/A1 3, sg13g2_mux2_1/A1 2, bondpad_70x70/pad 3)
     - The three reset pads are asynchronous. Each enters its reset synchronizers and, through their test bypass gates, the reset trees behind them. Release is synchronized, so the bound of 20 ns only keeps these paths finite. The input delays only tie each pad to the clock of its own domain.
   * - func
     - func.sdc:87
     - ``set_false_path -hold -from rst_n host_rst_n pix_rst_n``
     - 16
     - D 2; RESET_B 6; other 8 (sg13g2_mux2_2/A1 3, sg13g2_mux2_1/A1 2, bondpad_70x70/pad 3)
     - as above
   * - func
     - func.sdc:101
     - ``set_max_delay 8.333 -ignore_clock_latency -from host_clk -to core_clk``
     - 132
     - D 118; SCD 14
     - Every path between two of the three clocks passes a Gray-coded FIFO pointer, a two-flop synchronizer, or data that is held until a synchronized toggle or pointer says it is stable. Each is bounded by one core period, the faster end's, so that no bit of a pointer or held word arrives a whole core cycle after the others, and has no hold check.
   * - func
     - func.sdc:102
     - ``set_false_path -hold -from host_clk -to core_clk``
     - 132
     - D 118; SCD 14
     - as above
   * - func
     - func.sdc:101
     - ``set_max_delay 8.333 -ignore_clock_latency -from core_clk -to host_clk``
     - 7
     - D 5; RESET_B 2
     - as above
   * - func
     - func.sdc:102
     - ``set_false_path -hold -from core_clk -to host_clk``
     - 7
     - D 5; RESET_B 2
     - as above
   * - func
     - func.sdc:101
     - ``set_max_delay 8.333 -ignore_clock_latency -from pix_clk -to core_clk``
     - 9
     - D 9
     - as above
   * - func
     - func.sdc:102
     - ``set_false_path -hold -from pix_clk -to core_clk``
     - 9
     - D 9
     - as above
   * - func
     - func.sdc:101
     - ``set_max_delay 8.333 -ignore_clock_latency -from core_clk -to pix_clk``
     - 133
     - D 130; RESET_B 2; clock gate enable 1
     - as above
   * - func
     - func.sdc:102
     - ``set_false_path -hold -from core_clk -to pix_clk``
     - 133
     - D 130; RESET_B 2; clock gate enable 1
     - as above
   * - shift
     - shift.sdc:81
     - ``set_max_delay 20.0 -ignore_clock_latency -from rst_n host_rst_n pix_rst_n -through 20099 pins``
     - 10,453
     - D 2; RESET_B 10,451
     - The paths into the reset pins of the registers and into the first stage of each link reset synchronizer stay asynchronous, with a bound and no hold check. The bound names those pins with -through, because -to would also bound the assertion edge, which no check times. The clock gate enables and data inputs that the link resets reach through the commit logic keep the port budget, or the crossing bound below where the pad belongs to another domain.
   * - shift
     - shift.sdc:82
     - ``set_false_path -hold -from rst_n host_rst_n pix_rst_n -through 20099 pins``
     - 10,453
     - D 2; RESET_B 10,451
     - as above
   * - shift
     - shift.sdc:91
     - ``set_max_delay 20.0 -ignore_clock_latency -from host_clk -to core_clk``
     - 178
     - D 130; RESET_B 44; clock gate enable 4
     - The functional crossings carry nothing during shift, because every register takes its scan input and test_mode holds every clock gate open. The same goes for the pixel reset pad, whose link reset reaches core clock gates and registers through the commit logic. The crossings keep a bound of half the shift period, which leaves room for the 10 ns port budgets of scan inputs that also feed another domain's input registers.
   * - shift
     - shift.sdc:92
     - ``set_false_path -hold -from host_clk -to core_clk``
     - 178
     - D 130; RESET_B 44; clock gate enable 4
     - as above
   * - shift
     - shift.sdc:91
     - ``set_max_delay 20.0 -ignore_clock_latency -from core_clk -to host_clk``
     - 46
     - D 19; RESET_B 27
     - as above
   * - shift
     - shift.sdc:92
     - ``set_false_path -hold -from core_clk -to host_clk``
     - 46
     - D 19; RESET_B 27
     - as above
   * - shift
     - shift.sdc:91
     - ``set_max_delay 20.0 -ignore_clock_latency -from pix_clk -to core_clk``
     - 214
     - D 15; RESET_B 51; clock gate enable 148
     - as above
   * - shift
     - shift.sdc:92
     - ``set_false_path -hold -from pix_clk -to core_clk``
     - 214
     - D 15; RESET_B 51; clock gate enable 148
     - as above
   * - shift
     - shift.sdc:91
     - ``set_max_delay 20.0 -ignore_clock_latency -from core_clk -to pix_clk``
     - 237
     - D 130; RESET_B 106; clock gate enable 1
     - as above
   * - shift
     - shift.sdc:92
     - ``set_false_path -hold -from core_clk -to pix_clk``
     - 237
     - D 130; RESET_B 106; clock gate enable 1
     - as above
   * - func
     - 
     - all exceptions
     - 624
     - 292 distinct endpoints
     - 
   * - shift
     - 
     - all exceptions
     - 22,256
     - 10,897 distinct endpoints
     - 

An endpoint is counted once for each exception that reaches it, in each mode, and a set_false_path -hold reaches what the set_max_delay beside it reaches. Where an exception that names ports or pins and one that names only clocks reach one endpoint, the first applies. Summed over both modes the exceptions reach 22,880 endpoints (func 624, shift 22,256), and 292 distinct ones in func and 10,897 distinct ones in shift. That sum is sign-off's excepted_endpoints (22,880 of 102,638 timed endpoints). Its 16 exceptions are the 12 exception lines and 4 case analysis or disabled arc lines of the constraints, each counted once.
