Timed on build/flow135/final.def with the parasitics of build/signoff/okenite135-kit: setup at the slow corner, hold at the fast one. Register names are shown without the cell type that synthesis appends. A crossing group starts at registers only, and a cut group has its hold paths removed by set_false_path -hold.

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
     - +0.067
     - 26
     - 36,372
     - ``u_core.u_parser.index[2]/Q``
     - ``u_core.u_glyph_cache.push_tag[1]/D``
   * - 
     - func, hold (fast)
     - +0.030
     - 0
     - 36,372
     - ``u_core.u_output_stage.u_palette.g_entry[14].shadow_y[8]/Q``
     - ``u_core.g_bank[6].u_bank.sram_data[44]/SCD``
   * - 
     - shift, setup (slow)
     - +31.682
     - 26
     - 36,372
     - ``u_core.u_parser.index[2]/Q``
     - ``u_core.u_glyph_cache.push_tag[1]/D``
   * - 
     - shift, hold (fast)
     - +0.030
     - 0
     - 36,372
     - ``u_core.u_output_stage.u_palette.g_entry[14].shadow_y[8]/Q``
     - ``u_core.g_bank[6].u_bank.sram_data[44]/SCD``
   * - pixel registers
     - func, setup (slow)
     - +5.302
     - 19
     - 485
     - ``u_core.u_output_stage.u_pixel_fifo.rd_binary[0]/Q``
     - ``u_core.u_output_stage.u_pixel.group_fills[4]/D``
   * - 
     - func, hold (fast)
     - +0.115
     - 0
     - 485
     - ``u_core.u_output_stage.u_pixel.pixel_fill[0]/Q``
     - ``u_core.u_output_stage.u_pixel.group_fills[28]/SCD``
   * - 
     - shift, setup (slow)
     - +31.039
     - 19
     - 485
     - ``u_core.u_output_stage.u_pixel_fifo.rd_binary[0]/Q``
     - ``u_core.u_output_stage.u_pixel.group_fills[4]/D``
   * - 
     - shift, hold (fast)
     - +0.115
     - 0
     - 485
     - ``u_core.u_output_stage.u_pixel.pixel_fill[0]/Q``
     - ``u_core.u_output_stage.u_pixel.group_fills[28]/SCD``
   * - host registers
     - func, setup (slow)
     - +19.474
     - 19
     - 319
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][2]/Q``
     - ``u_core.u_host_fifo.storage[7][0]/D``
   * - 
     - func, hold (fast)
     - +0.151
     - 0
     - 319
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[1][1]/Q``
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][1]/SCD``
   * - 
     - shift, setup (slow)
     - +34.024
     - 19
     - 319
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][2]/Q``
     - ``u_core.u_host_fifo.storage[7][0]/D``
   * - 
     - shift, hold (fast)
     - +0.151
     - 0
     - 319
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[1][1]/Q``
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][1]/SCD``
   * - SRAM read
     - func, setup (slow)
     - +0.288
     - 1
     - 664
     - ``u_core.g_bank[4].u_bank.g_sram.u_sram.u_macro/A_DOUT[38]``
     - ``u_core.g_bank[4].u_bank.g_sram.u_sram.read_data[38]/D``
   * - 
     - func, hold (fast)
     - +1.952
     - 1
     - 664
     - ``u_core.g_bank[6].u_bank.g_sram.u_sram.u_macro/A_DOUT[31]``
     - ``u_core.g_bank[6].u_bank.g_sram.u_sram.read_data[31]/D``
   * - 
     - shift, setup (slow)
     - +31.904
     - 1
     - 664
     - ``u_core.g_bank[4].u_bank.g_sram.u_sram.u_macro/A_DOUT[38]``
     - ``u_core.g_bank[4].u_bank.g_sram.u_sram.read_data[38]/D``
   * - 
     - shift, hold (fast)
     - +1.952
     - 1
     - 664
     - ``u_core.g_bank[6].u_bank.g_sram.u_sram.u_macro/A_DOUT[31]``
     - ``u_core.g_bank[6].u_bank.g_sram.u_sram.read_data[31]/D``
   * - SRAM inputs
     - func, setup (slow)
     - +4.818
     - 3
     - 836
     - ``u_core.g_line_buffer[0].u_line_buffer.sram_data[49]/Q``
     - ``u_core.g_line_buffer[0].u_line_buffer.u_sram.u_macro/A_DIN[49]``
   * - 
     - func, hold (fast)
     - +0.039
     - 1
     - 836
     - ``u_core.u_outline_store.sram_write_data[57]/Q``
     - ``u_core.u_outline_store.u_sram.u_macro/A_DIN[57]``
   * - 
     - shift, setup (slow)
     - +36.435
     - 3
     - 836
     - ``u_core.g_line_buffer[0].u_line_buffer.sram_data[49]/Q``
     - ``u_core.g_line_buffer[0].u_line_buffer.u_sram.u_macro/A_DIN[49]``
   * - 
     - shift, hold (fast)
     - +0.039
     - 1
     - 836
     - ``u_core.u_outline_store.sram_write_data[57]/Q``
     - ``u_core.u_outline_store.u_sram.u_macro/A_DIN[57]``
   * - tag lookup
     - func, setup (slow)
     - +0.082
     - 31
     - 168
     - ``u_core.u_glyph_cache.write_back_valid/Q``
     - ``u_core.u_glyph_cache.push_tag[1]/D``
   * - 
     - func, hold (fast)
     - +0.246
     - 2
     - 168
     - ``u_core.u_glyph_cache.write_back_key[2][21]/Q``
     - ``u_core.u_glyph_cache.write_back_key[2][21]/D``
   * - 
     - shift, setup (slow)
     - +31.698
     - 31
     - 168
     - ``u_core.u_glyph_cache.write_back_valid/Q``
     - ``u_core.u_glyph_cache.push_tag[1]/D``
   * - 
     - shift, hold (fast)
     - +0.246
     - 2
     - 168
     - ``u_core.u_glyph_cache.write_back_key[2][21]/Q``
     - ``u_core.u_glyph_cache.write_back_key[2][21]/D``
   * - tag lookup, key to hit
     - func, setup (slow)
     - +0.854
     - 25
     - 1
     - ``u_core.u_blitter.lookup_key[18]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - 
     - func, hold (fast)
     - +0.715
     - 8
     - 1
     - ``u_core.u_blitter.lookup_key[4]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - 
     - shift, setup (slow)
     - +32.470
     - 25
     - 1
     - ``u_core.u_blitter.lookup_key[18]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - 
     - shift, hold (fast)
     - +0.715
     - 8
     - 1
     - ``u_core.u_blitter.lookup_key[4]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - host to core
     - func, setup (slow)
     - +1.829 (max delay)
     - 20
     - 117
     - ``u_core.u_host_fifo.storage[1][0]/Q``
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
     - +14.422 (max delay)
     - 20
     - 117
     - ``u_core.u_host_fifo.storage[1][0]/Q``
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
     - +6.615 (max delay)
     - 0
     - 5
     - ``u_core.u_host_fifo.rd_gray[3]/Q``
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[0][3]/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +19.208 (max delay)
     - 0
     - 5
     - ``u_core.u_host_fifo.rd_gray[3]/Q``
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[0][3]/D``
   * - 
     - shift, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - pixel to core
     - func, setup (slow)
     - +5.817 (max delay)
     - 1
     - 8
     - ``u_core.u_output_stage.u_pixel.field_bit/Q``
     - ``u_core.u_output_stage.u_field_bit_sync.stage[0]/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +18.410 (max delay)
     - 1
     - 8
     - ``u_core.u_output_stage.u_pixel.field_bit/Q``
     - ``u_core.u_output_stage.u_field_bit_sync.stage[0]/D``
   * - 
     - shift, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - core to pixel
     - func, setup (slow)
     - +3.421 (max delay)
     - 15
     - 131
     - ``u_core.u_output_stage.u_pixel_fifo.storage[0][112]/Q``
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
     - +16.014 (max delay)
     - 15
     - 131
     - ``u_core.u_output_stage.u_pixel_fifo.storage[0][112]/Q``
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
     - +10.354
     - 3
     - 17
     - ``host_data[1]``
     - ``u_core.u_host_port.fifo_wr_data[1]/D``
   * - 
     - func, hold (fast)
     - +1.665
     - 1
     - 17
     - ``host_data[10]``
     - ``u_core.u_host_port.fifo_wr_data[10]/D``
   * - 
     - shift, setup (slow)
     - +8.372 (max delay)
     - 1
     - 17
     - ``host_data[5]``
     - ``u_core.u_host_port.fifo_wr_data[5]/D``
   * - 
     - shift, hold (fast)
     - +0.121
     - 3
     - 3
     - ``host_data[0]``
     - ``u_core.u_host_port.fifo_wr_data[0]/D``
   * - host outputs
     - func, setup (slow)
     - +7.260
     - 4
     - 2
     - ``u_core.u_host_port.irq/Q``
     - ``irq``
   * - 
     - func, hold (fast)
     - +1.734
     - 2
     - 2
     - ``u_core.u_host_port.host_ready/Q``
     - ``host_ready``
   * - 
     - shift, setup (slow)
     - +22.810
     - 4
     - 2
     - ``u_core.u_host_port.irq/Q``
     - ``irq``
   * - 
     - shift, hold (fast)
     - +1.734
     - 2
     - 2
     - ``u_core.u_host_port.host_ready/Q``
     - ``host_ready``
   * - video inputs
     - func, setup (slow)
     - +1.753
     - 6
     - 2
     - ``vid_fld``
     - ``u_core.u_output_stage.u_pixel.fld_in/D``
   * - 
     - func, hold (fast)
     - +0.287
     - 6
     - 2
     - ``vid_de``
     - ``u_core.u_output_stage.u_pixel.de_in/D``
   * - 
     - shift, setup (slow)
     - +26.240
     - 6
     - 2
     - ``vid_fld``
     - ``u_core.u_output_stage.u_pixel.fld_in/D``
   * - 
     - shift, hold (fast)
     - +0.287
     - 6
     - 2
     - ``vid_de``
     - ``u_core.u_output_stage.u_pixel.de_in/D``
   * - video outputs
     - func, setup (slow)
     - +1.428
     - 3
     - 30
     - ``u_core.u_output_stage.u_pixel.vid_fill[9]/Q``
     - ``vid_fill[9]``
   * - 
     - func, hold (fast)
     - +0.324
     - 2
     - 30
     - ``u_core.u_output_stage.u_pixel.vid_fill[17]/Q``
     - ``vid_fill[17]``
   * - 
     - shift, setup (slow)
     - +18.506
     - 4
     - 16
     - ``u_core.u_blitter.g_walker[2].u_walker.g_lane[0].u_lane.select_shift[0]/Q``
     - ``vid_fill[3]``
   * - 
     - shift, hold (fast)
     - +1.753
     - 2
     - 16
     - ``u_core.u_host_fifo.storage[2][15]/Q``
     - ``vid_fill[0]``
   * - scan chain heads
     - func, setup (slow)
     - +0.959 (max delay)
     - 9
     - 16
     - ``host_data[15]``
     - ``u_core.g_line_buffer[1].u_line_buffer.sram_data[19]/SCD``
   * - 
     - func, hold (fast)
     - +2.133
     - 3
     - 1
     - ``host_data[0]``
     - ``u_core.u_host_port.irq/SCD``
   * - 
     - shift, setup (slow)
     - +25.193
     - 9
     - 16
     - ``host_data[15]``
     - ``u_core.g_line_buffer[1].u_line_buffer.sram_data[19]/SCD``
   * - 
     - shift, hold (fast)
     - +0.108
     - 7
     - 16
     - ``host_data[8]``
     - ``u_core.u_scan_converter.g_entry[2].entry[38]/SCD``
   * - reset pads into logic
     - func, setup (slow)
     - +14.639 (max delay)
     - 23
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
     - +3.323 (max delay)
     - 21
     - 220
     - ``host_rst_n``
     - ``u_core.u_parser.alloc_count[0]/D``
   * - 
     - shift, hold (fast)
     - +0.177
     - 21
     - 218
     - ``rst_n``
     - ``u_core.u_host_fifo.rd_binary[0]/D``
   * - reset recovery and removal
     - func, setup (slow)
     - +0.487
     - 31
     - 9,433
     - ``u_core.u_core_reset.stage_2/Q``
     - ``u_core.g_bank[1].u_bank.g_sram.u_sram.read_data[6]/RESET_B``
   * - 
     - func, hold (fast)
     - +0.344
     - 3
     - 9,427
     - ``u_core.u_host_reset.stage_2/Q``
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][3]/RESET_B``
   * - 
     - shift, setup (slow)
     - +2.512 (max delay)
     - 37
     - 9,433
     - ``rst_n``
     - ``u_core.g_bank[1].u_bank.g_sram.u_sram.read_data[6]/RESET_B``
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
     - D 2; RESET_B 6; other 8 (sg13g2_mux2_2/A1 5, bondpad_70x70/pad 3)
     - The three reset pads are asynchronous. Each enters its reset synchronizers and, through their test bypass gates, the reset trees behind them. Release is synchronized, so the bound of 20 ns only keeps these paths finite. The input delays only tie each pad to the clock of its own domain.
   * - func
     - func.sdc:87
     - ``set_false_path -hold -from rst_n host_rst_n pix_rst_n``
     - 16
     - D 2; RESET_B 6; other 8 (sg13g2_mux2_2/A1 5, bondpad_70x70/pad 3)
     - as above
   * - func
     - func.sdc:101
     - ``set_max_delay 7.407 -ignore_clock_latency -from host_clk -to core_clk``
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
     - ``set_max_delay 7.407 -ignore_clock_latency -from core_clk -to host_clk``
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
     - ``set_max_delay 7.407 -ignore_clock_latency -from pix_clk -to core_clk``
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
     - ``set_max_delay 7.407 -ignore_clock_latency -from core_clk -to pix_clk``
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
     - ``set_max_delay 20.0 -ignore_clock_latency -from rst_n host_rst_n pix_rst_n -through 19046 pins``
     - 9,435
     - D 2; RESET_B 9,433
     - The paths into the reset pins of the registers and into the first stage of each link reset synchronizer stay asynchronous, with a bound and no hold check. The bound names those pins with -through, because -to would also bound the assertion edge, which no check times. The clock gate enables and data inputs that the link resets reach through the commit logic keep the port budget, or the crossing bound below where the pad belongs to another domain.
   * - shift
     - shift.sdc:82
     - ``set_false_path -hold -from rst_n host_rst_n pix_rst_n -through 19046 pins``
     - 9,435
     - D 2; RESET_B 9,433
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
     - 20,220
     - 9,879 distinct endpoints
     - 

An endpoint is counted once for each exception that reaches it, in each mode, and a set_false_path -hold reaches what the set_max_delay beside it reaches. Where an exception that names ports or pins and one that names only clocks reach one endpoint, the first applies. Summed over both modes the exceptions reach 20,844 endpoints (func 624, shift 20,220), and 292 distinct ones in func and 9,879 distinct ones in shift. That sum is sign-off's excepted_endpoints (20,844 of 96,390 timed endpoints). Its 16 exceptions are the 12 exception lines and 4 case analysis or disabled arc lines of the constraints, each counted once.
