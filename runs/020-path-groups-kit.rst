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
     - +0.119
     - 16
     - 33,606
     - ``u_core.u_host_fifo.rd_binary[0]/Q``
     - ``u_core.u_parser.index[5]/D``
   * - 
     - func, hold (fast)
     - +0.030
     - 0
     - 33,606
     - ``u_core.u_output_stage.u_palette.g_entry[14].shadow_cb[3]/Q``
     - ``u_core.u_output_stage.u_palette.g_entry[13].shadow_cb[3]/SCD``
   * - 
     - shift, setup (slow)
     - +30.836
     - 16
     - 33,606
     - ``u_core.u_host_fifo.rd_binary[0]/Q``
     - ``u_core.u_parser.index[5]/D``
   * - 
     - shift, hold (fast)
     - +0.030
     - 0
     - 33,606
     - ``u_core.u_output_stage.u_palette.g_entry[14].shadow_cb[3]/Q``
     - ``u_core.u_output_stage.u_palette.g_entry[13].shadow_cb[3]/SCD``
   * - pixel registers
     - func, setup (slow)
     - +6.790
     - 12
     - 485
     - ``u_core.u_output_stage.u_pixel_fifo.rd_binary[0]/Q``
     - ``u_core.u_output_stage.u_pixel.group_keys[8]/D``
   * - 
     - func, hold (fast)
     - +0.101
     - 0
     - 485
     - ``u_core.u_output_stage.u_pixel.pixel_fill[1]/Q``
     - ``u_core.u_output_stage.u_pixel.pad_fill[6]/SCD``
   * - 
     - shift, setup (slow)
     - +32.527
     - 12
     - 485
     - ``u_core.u_output_stage.u_pixel_fifo.rd_binary[0]/Q``
     - ``u_core.u_output_stage.u_pixel.group_keys[8]/D``
   * - 
     - shift, hold (fast)
     - +0.101
     - 0
     - 485
     - ``u_core.u_output_stage.u_pixel.pixel_fill[1]/Q``
     - ``u_core.u_output_stage.u_pixel.pad_fill[6]/SCD``
   * - host registers
     - func, setup (slow)
     - +18.616
     - 20
     - 319
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][3]/Q``
     - ``u_core.u_host_fifo.storage[7][12]/D``
   * - 
     - func, hold (fast)
     - +0.161
     - 0
     - 319
     - ``u_core.u_host_fifo.storage[5][5]/Q``
     - ``u_core.u_host_fifo.storage[5][8]/SCD``
   * - 
     - shift, setup (slow)
     - +33.166
     - 20
     - 319
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][3]/Q``
     - ``u_core.u_host_fifo.storage[7][12]/D``
   * - 
     - shift, hold (fast)
     - +0.161
     - 0
     - 319
     - ``u_core.u_host_fifo.storage[5][5]/Q``
     - ``u_core.u_host_fifo.storage[5][8]/SCD``
   * - SRAM read
     - func, setup (slow)
     - +0.638
     - 1
     - 664
     - ``u_core.g_bank[0].u_bank.g_sram.u_sram.u_macro/A_DOUT[53]``
     - ``u_core.g_bank[0].u_bank.g_sram.u_sram.read_data[53]/D``
   * - 
     - func, hold (fast)
     - +1.972
     - 1
     - 664
     - ``u_core.g_line_buffer[0].u_line_buffer.u_sram.u_macro/A_DOUT[7]``
     - ``u_core.g_line_buffer[0].u_line_buffer.u_sram.read_data[7]/D``
   * - 
     - shift, setup (slow)
     - +31.355
     - 1
     - 664
     - ``u_core.g_bank[0].u_bank.g_sram.u_sram.u_macro/A_DOUT[53]``
     - ``u_core.g_bank[0].u_bank.g_sram.u_sram.read_data[53]/D``
   * - 
     - shift, hold (fast)
     - +1.972
     - 1
     - 664
     - ``u_core.g_line_buffer[0].u_line_buffer.u_sram.u_macro/A_DOUT[7]``
     - ``u_core.g_line_buffer[0].u_line_buffer.u_sram.read_data[7]/D``
   * - SRAM inputs
     - func, setup (slow)
     - +5.849
     - 0
     - 844
     - ``u_core.g_bank[6].u_bank.sram_enable/Q``
     - ``u_core.g_bank[6].u_bank.g_sram.u_sram.u_macro/A_MEN``
   * - 
     - func, hold (fast)
     - +0.031
     - 0
     - 844
     - ``u_core.g_bank[2].u_bank.sram_address[5]/Q``
     - ``u_core.g_bank[2].u_bank.g_sram.u_sram.u_macro/A_ADDR[5]``
   * - 
     - shift, setup (slow)
     - +36.566
     - 0
     - 844
     - ``u_core.g_bank[6].u_bank.sram_enable/Q``
     - ``u_core.g_bank[6].u_bank.g_sram.u_sram.u_macro/A_MEN``
   * - 
     - shift, hold (fast)
     - +0.031
     - 0
     - 844
     - ``u_core.g_bank[2].u_bank.sram_address[5]/Q``
     - ``u_core.g_bank[2].u_bank.g_sram.u_sram.u_macro/A_ADDR[5]``
   * - tag lookup
     - func, setup (slow)
     - +0.579
     - 31
     - 171
     - ``u_core.u_glyph_cache.write_back_set[1]/Q``
     - ``u_core.u_glyph_cache.push_tag[2]/D``
   * - 
     - func, hold (fast)
     - +0.180
     - 3
     - 171
     - ``u_core.u_blitter.lookup_key[1]/Q``
     - ``u_core.u_glyph_cache.push_key[1]/D``
   * - 
     - shift, setup (slow)
     - +31.296
     - 31
     - 171
     - ``u_core.u_glyph_cache.write_back_set[1]/Q``
     - ``u_core.u_glyph_cache.push_tag[2]/D``
   * - 
     - shift, hold (fast)
     - +0.180
     - 3
     - 171
     - ``u_core.u_blitter.lookup_key[1]/Q``
     - ``u_core.u_glyph_cache.push_key[1]/D``
   * - tag lookup, key to hit
     - func, setup (slow)
     - +1.023
     - 27
     - 1
     - ``u_core.u_blitter.lookup_key[17]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - 
     - func, hold (fast)
     - +0.762
     - 8
     - 1
     - ``u_core.u_blitter.lookup_key[18]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - 
     - shift, setup (slow)
     - +31.739
     - 27
     - 1
     - ``u_core.u_blitter.lookup_key[17]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - 
     - shift, hold (fast)
     - +0.762
     - 8
     - 1
     - ``u_core.u_blitter.lookup_key[18]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - host to core
     - func, setup (slow)
     - +2.308 (max delay)
     - 19
     - 117
     - ``u_core.u_host_fifo.storage[4][11]/Q``
     - ``u_core.u_parser.commit_pending/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +13.975 (max delay)
     - 19
     - 117
     - ``u_core.u_host_fifo.storage[4][11]/Q``
     - ``u_core.u_parser.commit_pending/D``
   * - 
     - shift, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - core to host
     - func, setup (slow)
     - +7.519 (max delay)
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
     - +19.186 (max delay)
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
     - +4.874 (max delay)
     - 2
     - 8
     - ``u_core.u_output_stage.u_pixel.underrun_toggle/Q``
     - ``u_core.u_output_stage.u_underrun.u_sync.stage[0]/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +16.541 (max delay)
     - 2
     - 8
     - ``u_core.u_output_stage.u_pixel.underrun_toggle/Q``
     - ``u_core.u_output_stage.u_underrun.u_sync.stage[0]/D``
   * - 
     - shift, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - core to pixel
     - func, setup (slow)
     - +4.257 (max delay)
     - 12
     - 131
     - ``u_core.u_output_stage.u_pixel_fifo.storage[5][112]/Q``
     - ``u_core.u_output_stage.u_pixel.owed_first[0]/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +15.924 (max delay)
     - 12
     - 131
     - ``u_core.u_output_stage.u_pixel_fifo.storage[5][112]/Q``
     - ``u_core.u_output_stage.u_pixel.owed_first[0]/D``
   * - 
     - shift, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - host inputs
     - func, setup (slow)
     - +9.505
     - 3
     - 17
     - ``host_data[15]``
     - ``u_core.u_host_port.fifo_wr_data[15]/D``
   * - 
     - func, hold (fast)
     - +1.766
     - 1
     - 17
     - ``host_data[4]``
     - ``u_core.u_host_port.fifo_wr_data[4]/D``
   * - 
     - shift, setup (slow)
     - +6.364 (max delay)
     - 3
     - 17
     - ``host_data[15]``
     - ``u_core.u_host_port.fifo_wr_data[15]/D``
   * - 
     - shift, hold (fast)
     - +0.039
     - 3
     - 3
     - ``host_valid``
     - ``u_core.u_host_port.fifo_wr_en/D``
   * - host outputs
     - func, setup (slow)
     - +7.246
     - 2
     - 2
     - ``u_core.u_host_port.irq/Q``
     - ``irq``
   * - 
     - func, hold (fast)
     - +1.642
     - 1
     - 2
     - ``u_core.u_host_port.host_ready/Q``
     - ``host_ready``
   * - 
     - shift, setup (slow)
     - +22.796
     - 2
     - 2
     - ``u_core.u_host_port.irq/Q``
     - ``irq``
   * - 
     - shift, hold (fast)
     - +1.642
     - 1
     - 2
     - ``u_core.u_host_port.host_ready/Q``
     - ``host_ready``
   * - video inputs
     - func, setup (slow)
     - +1.624
     - 6
     - 2
     - ``vid_de``
     - ``u_core.u_output_stage.u_pixel.de_in/D``
   * - 
     - func, hold (fast)
     - +0.307
     - 6
     - 2
     - ``vid_fld``
     - ``u_core.u_output_stage.u_pixel.fld_in/D``
   * - 
     - shift, setup (slow)
     - +26.111
     - 6
     - 2
     - ``vid_de``
     - ``u_core.u_output_stage.u_pixel.de_in/D``
   * - 
     - shift, hold (fast)
     - +0.307
     - 6
     - 2
     - ``vid_fld``
     - ``u_core.u_output_stage.u_pixel.fld_in/D``
   * - video outputs
     - func, setup (slow)
     - +1.186
     - 3
     - 30
     - ``u_core.u_output_stage.u_pixel.vid_fill[9]/Q``
     - ``vid_fill[9]``
   * - 
     - func, hold (fast)
     - +0.405
     - 2
     - 30
     - ``u_core.u_output_stage.u_pixel.vid_fill[18]/Q``
     - ``vid_fill[18]``
   * - 
     - shift, setup (slow)
     - +17.679
     - 4
     - 16
     - ``u_core.u_glyph_cache.g_set[13].key[2][4]/Q``
     - ``vid_fill[2]``
   * - 
     - shift, hold (fast)
     - +2.115
     - 4
     - 16
     - ``u_core.u_host_fifo.storage[3][6]/Q``
     - ``vid_fill[0]``
   * - scan chain heads
     - func, setup (slow)
     - +0.615 (max delay)
     - 11
     - 16
     - ``host_data[3]``
     - ``u_core.u_scan_converter.g_entry[0].entry[39]/SCD``
   * - 
     - func, hold (fast)
     - +2.129
     - 2
     - 1
     - ``host_data[0]``
     - ``u_core.u_host_fifo.storage[4][15]/SCD``
   * - 
     - shift, setup (slow)
     - +25.328
     - 8
     - 16
     - ``host_data[1]``
     - ``u_core.u_output_stage.u_pixel.vid_key[9]/SCD``
   * - 
     - shift, hold (fast)
     - +0.059
     - 9
     - 16
     - ``host_data[2]``
     - ``u_core.u_glyph_cache.g_set[11].key[1][9]/SCD``
   * - reset pads into logic
     - func, setup (slow)
     - +13.260 (max delay)
     - 13
     - 2
     - ``rst_n``
     - ``u_core.u_host_link_reset.stage_1/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +1.822 (max delay)
     - 24
     - 220
     - ``pix_rst_n``
     - ``u_core.u_output_stage.u_line_end.pulse/D``
   * - 
     - shift, hold (fast)
     - +0.121
     - 26
     - 218
     - ``rst_n``
     - ``u_core.u_blitter.u_settings.g_layer[2].g_entry[18].u_entry_active_gate.u_cell/GATE``
   * - reset recovery and removal
     - func, setup (slow)
     - +2.024
     - 25
     - 10,159
     - ``u_core.u_core_reset.stage_2/Q``
     - ``u_core.g_bank[7].u_bank.g_sram.u_sram.read_data[32]/RESET_B``
   * - 
     - func, hold (fast)
     - +0.263
     - 3
     - 10,153
     - ``u_core.u_pix_link_reset.stage_2/Q``
     - ``u_core.u_output_stage.u_field_bit_sync.stage[1]/RESET_B``
   * - 
     - shift, setup (slow)
     - +3.462 (max delay)
     - 31
     - 10,159
     - ``rst_n``
     - ``u_core.g_bank[7].u_bank.g_sram.u_sram.read_data[32]/RESET_B``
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
     - func.sdc:70
     - ``set_max_delay 20.0 -ignore_clock_latency -from host_data[1] -to pix_clk``
     - 1
     - SCD 1
     - host_data[1] to host_data[15] also enter the pixel and core scan chains, but only at the scan inputs of their first registers, which scan_en holds off in functional use. These paths keep a loose bound and no hold check.
   * - func
     - func.sdc:71
     - ``set_false_path -hold -from host_data[1] -to pix_clk``
     - 1
     - SCD 1
     - as above
   * - func
     - func.sdc:72
     - ``set_max_delay 20.0 -ignore_clock_latency -from 14 ports -to core_clk``
     - 14
     - SCD 14
     - as above
   * - func
     - func.sdc:73
     - ``set_false_path -hold -from 14 ports -to core_clk``
     - 14
     - SCD 14
     - as above
   * - func
     - func.sdc:84
     - ``set_max_delay 20.0 -ignore_clock_latency -from rst_n host_rst_n pix_rst_n``
     - 16
     - D 2; RESET_B 6; other 8 (sg13g2_mux2_2/A1 2, sg13g2_mux2_1/A1 3, bondpad_70x70/pad 3)
     - The three reset pads are asynchronous. Each enters its reset synchronizers and, through their test bypass gates, the reset trees behind them. Release is synchronized, so the bound of 20 ns only keeps these paths finite. The input delays only tie each pad to the clock of its own domain.
   * - func
     - func.sdc:85
     - ``set_false_path -hold -from rst_n host_rst_n pix_rst_n``
     - 16
     - D 2; RESET_B 6; other 8 (sg13g2_mux2_2/A1 2, sg13g2_mux2_1/A1 3, bondpad_70x70/pad 3)
     - as above
   * - func
     - func.sdc:99
     - ``set_max_delay 8.333 -ignore_clock_latency -from host_clk -to core_clk``
     - 132
     - D 118; SCD 14
     - Every path between two of the three clocks passes a Gray-coded FIFO pointer, a two-flop synchronizer, or data that is held until a synchronized toggle or pointer says it is stable. Each is bounded by one core period, the faster end's, so that no bit of a pointer or held word arrives a whole core cycle after the others, and has no hold check.
   * - func
     - func.sdc:100
     - ``set_false_path -hold -from host_clk -to core_clk``
     - 132
     - D 118; SCD 14
     - as above
   * - func
     - func.sdc:99
     - ``set_max_delay 8.333 -ignore_clock_latency -from core_clk -to host_clk``
     - 7
     - D 5; RESET_B 2
     - as above
   * - func
     - func.sdc:100
     - ``set_false_path -hold -from core_clk -to host_clk``
     - 7
     - D 5; RESET_B 2
     - as above
   * - func
     - func.sdc:99
     - ``set_max_delay 8.333 -ignore_clock_latency -from pix_clk -to core_clk``
     - 9
     - D 9
     - as above
   * - func
     - func.sdc:100
     - ``set_false_path -hold -from pix_clk -to core_clk``
     - 9
     - D 9
     - as above
   * - func
     - func.sdc:99
     - ``set_max_delay 8.333 -ignore_clock_latency -from core_clk -to pix_clk``
     - 133
     - D 130; RESET_B 2; clock gate enable 1
     - as above
   * - func
     - func.sdc:100
     - ``set_false_path -hold -from core_clk -to pix_clk``
     - 133
     - D 130; RESET_B 2; clock gate enable 1
     - as above
   * - shift
     - shift.sdc:80
     - ``set_max_delay 20.0 -ignore_clock_latency -from rst_n host_rst_n pix_rst_n -through 17679 pins``
     - 10,161
     - D 2; RESET_B 10,159
     - The paths into the reset pins of the registers and into the first stage of each link reset synchronizer stay asynchronous, with a bound and no hold check. The bound names those pins with -through, because -to would also bound the assertion edge, which no check times. The clock gate enables and data inputs that the link resets reach through the commit logic keep the port budget, or the crossing bound below where the pad belongs to another domain.
   * - shift
     - shift.sdc:81
     - ``set_false_path -hold -from rst_n host_rst_n pix_rst_n -through 17679 pins``
     - 10,161
     - D 2; RESET_B 10,159
     - as above
   * - shift
     - shift.sdc:90
     - ``set_max_delay 20.0 -ignore_clock_latency -from host_clk -to core_clk``
     - 178
     - D 130; RESET_B 44; clock gate enable 4
     - The functional crossings carry nothing during shift, because every register takes its scan input and test_mode holds every clock gate open. The same goes for the pixel reset pad, whose link reset reaches core clock gates and registers through the commit logic. The crossings keep a bound of half the shift period, which leaves room for the 10 ns port budgets of scan inputs that also feed another domain's input registers.
   * - shift
     - shift.sdc:91
     - ``set_false_path -hold -from host_clk -to core_clk``
     - 178
     - D 130; RESET_B 44; clock gate enable 4
     - as above
   * - shift
     - shift.sdc:90
     - ``set_max_delay 20.0 -ignore_clock_latency -from core_clk -to host_clk``
     - 46
     - D 19; RESET_B 27
     - as above
   * - shift
     - shift.sdc:91
     - ``set_false_path -hold -from core_clk -to host_clk``
     - 46
     - D 19; RESET_B 27
     - as above
   * - shift
     - shift.sdc:90
     - ``set_max_delay 20.0 -ignore_clock_latency -from pix_clk -to core_clk``
     - 214
     - D 15; RESET_B 51; clock gate enable 148
     - as above
   * - shift
     - shift.sdc:91
     - ``set_false_path -hold -from pix_clk -to core_clk``
     - 214
     - D 15; RESET_B 51; clock gate enable 148
     - as above
   * - shift
     - shift.sdc:90
     - ``set_max_delay 20.0 -ignore_clock_latency -from core_clk -to pix_clk``
     - 237
     - D 130; RESET_B 106; clock gate enable 1
     - as above
   * - shift
     - shift.sdc:91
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
     - 21,672
     - 10,605 distinct endpoints
     - 

An endpoint is counted once for each exception that reaches it, in each mode, and a set_false_path -hold reaches what the set_max_delay beside it reaches. Where an exception that names ports or pins and one that names only clocks reach one endpoint, the first applies. Summed over both modes the exceptions reach 22,296 endpoints (func 624, shift 21,672), and 292 distinct ones in func and 10,605 distinct ones in shift. That sum is sign-off's excepted_endpoints (22,296 of 92,326 timed endpoints). Its 16 exceptions are the 12 exception lines and 4 case analysis or disabled arc lines of the constraints, each counted once.
