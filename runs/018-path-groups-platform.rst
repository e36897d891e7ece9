Timed on build/flow135/final.def with the parasitics of build/signoff/okenite135-platform: setup at the slow corner, hold at the fast one. Register names are shown without the cell type that synthesis appends. A crossing group starts at registers only, and a cut group has its hold paths removed by set_false_path -hold.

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
     - +0.291
     - 32
     - 31,508
     - ``u_core.u_blitter.g_walker[1].u_walker.group[1]/Q``
     - ``u_core.u_blitter.lookup_key[16]/D``
   * - 
     - func, hold (fast)
     - +0.058
     - 0
     - 31,508
     - ``u_core.u_output_stage.u_palette.g_entry[5].shadow_cb[2]/Q``
     - ``u_core.u_output_stage.u_palette.g_entry[4].row_cb[4]/SCD``
   * - 
     - shift, setup (slow)
     - +31.907
     - 32
     - 31,508
     - ``u_core.u_blitter.g_walker[1].u_walker.group[1]/Q``
     - ``u_core.u_blitter.lookup_key[16]/D``
   * - 
     - shift, hold (fast)
     - +0.058
     - 0
     - 31,508
     - ``u_core.u_output_stage.u_palette.g_entry[5].shadow_cb[2]/Q``
     - ``u_core.u_output_stage.u_palette.g_entry[4].row_cb[4]/SCD``
   * - pixel registers
     - func, setup (slow)
     - +7.343
     - 18
     - 485
     - ``u_core.u_output_stage.u_pixel_fifo.rd_binary[0]/Q``
     - ``u_core.u_output_stage.u_pixel.owed_first[1]/D``
   * - 
     - func, hold (fast)
     - +0.129
     - 0
     - 485
     - ``u_core.u_output_stage.u_pixel.pad_fill[6]/Q``
     - ``u_core.u_output_stage.u_pixel.pixel_fill[2]/SCD``
   * - 
     - shift, setup (slow)
     - +33.080
     - 18
     - 485
     - ``u_core.u_output_stage.u_pixel_fifo.rd_binary[0]/Q``
     - ``u_core.u_output_stage.u_pixel.owed_first[1]/D``
   * - 
     - shift, hold (fast)
     - +0.129
     - 0
     - 485
     - ``u_core.u_output_stage.u_pixel.pad_fill[6]/Q``
     - ``u_core.u_output_stage.u_pixel.pixel_fill[2]/SCD``
   * - host registers
     - func, setup (slow)
     - +19.455
     - 18
     - 319
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][3]/Q``
     - ``u_core.u_host_fifo.wr_gray[2]/D``
   * - 
     - func, hold (fast)
     - +0.157
     - 0
     - 319
     - ``u_core.u_host_port.u_irq_sync.stage[1]/Q``
     - ``u_core.u_host_port.irq/SCD``
   * - 
     - shift, setup (slow)
     - +34.005
     - 18
     - 319
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[2][3]/Q``
     - ``u_core.u_host_fifo.wr_gray[2]/D``
   * - 
     - shift, hold (fast)
     - +0.157
     - 0
     - 319
     - ``u_core.u_host_port.u_irq_sync.stage[1]/Q``
     - ``u_core.u_host_port.irq/SCD``
   * - SRAM read
     - func, setup (slow)
     - +0.362
     - 1
     - 664
     - ``u_core.g_bank[1].u_bank.u_sram.u_macro/A_DOUT[63]``
     - ``u_core.g_bank[1].u_bank.u_sram.read_data[63]/D``
   * - 
     - func, hold (fast)
     - +1.978
     - 1
     - 664
     - ``u_core.g_line_buffer[1].u_line_buffer.u_sram.u_macro/A_DOUT[34]``
     - ``u_core.g_line_buffer[1].u_line_buffer.u_sram.read_data[34]/D``
   * - 
     - shift, setup (slow)
     - +31.978
     - 1
     - 664
     - ``u_core.g_bank[1].u_bank.u_sram.u_macro/A_DOUT[63]``
     - ``u_core.g_bank[1].u_bank.u_sram.read_data[63]/D``
   * - 
     - shift, hold (fast)
     - +1.978
     - 1
     - 664
     - ``u_core.g_line_buffer[1].u_line_buffer.u_sram.u_macro/A_DOUT[34]``
     - ``u_core.g_line_buffer[1].u_line_buffer.u_sram.read_data[34]/D``
   * - SRAM inputs
     - func, setup (slow)
     - +3.998
     - 2
     - 836
     - ``u_core.g_bank[6].u_bank.sram_enable/Q``
     - ``u_core.g_bank[6].u_bank.u_sram.u_macro/A_MEN``
   * - 
     - func, hold (fast)
     - +0.072
     - 1
     - 836
     - ``u_core.u_outline_store.sram_address[6]/Q``
     - ``u_core.u_outline_store.u_sram.u_macro/A_ADDR[6]``
   * - 
     - shift, setup (slow)
     - +35.614
     - 2
     - 836
     - ``u_core.g_bank[6].u_bank.sram_enable/Q``
     - ``u_core.g_bank[6].u_bank.u_sram.u_macro/A_MEN``
   * - 
     - shift, hold (fast)
     - +0.072
     - 1
     - 836
     - ``u_core.u_outline_store.sram_address[6]/Q``
     - ``u_core.u_outline_store.u_sram.u_macro/A_ADDR[6]``
   * - tag lookup
     - func, setup (slow)
     - +0.348
     - 28
     - 168
     - ``u_core.u_glyph_cache.write_back_set[1]/Q``
     - ``u_core.u_glyph_cache.push_tag[3]/D``
   * - 
     - func, hold (fast)
     - +0.236
     - 2
     - 168
     - ``u_core.u_blitter.lookup_key[9]/Q``
     - ``u_core.u_glyph_cache.push_key[9]/D``
   * - 
     - shift, setup (slow)
     - +31.963
     - 28
     - 168
     - ``u_core.u_glyph_cache.write_back_set[1]/Q``
     - ``u_core.u_glyph_cache.push_tag[3]/D``
   * - 
     - shift, hold (fast)
     - +0.236
     - 2
     - 168
     - ``u_core.u_blitter.lookup_key[9]/Q``
     - ``u_core.u_glyph_cache.push_key[9]/D``
   * - tag lookup, key to hit
     - func, setup (slow)
     - +0.822
     - 22
     - 1
     - ``u_core.u_blitter.lookup_key[8]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - 
     - func, hold (fast)
     - +0.724
     - 11
     - 1
     - ``u_core.u_blitter.lookup_key[1]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - 
     - shift, setup (slow)
     - +32.438
     - 22
     - 1
     - ``u_core.u_blitter.lookup_key[8]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - 
     - shift, hold (fast)
     - +0.724
     - 11
     - 1
     - ``u_core.u_blitter.lookup_key[1]/Q``
     - ``u_core.u_glyph_cache.result_hit/D``
   * - host to core
     - func, setup (slow)
     - +2.435 (max delay)
     - 13
     - 117
     - ``u_core.u_host_fifo.storage[6][8]/Q``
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
     - +15.028 (max delay)
     - 13
     - 117
     - ``u_core.u_host_fifo.storage[6][8]/Q``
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
     - +6.636 (max delay)
     - 0
     - 5
     - ``u_core.u_host_fifo.rd_gray[1]/Q``
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[0][1]/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +19.229 (max delay)
     - 0
     - 5
     - ``u_core.u_host_fifo.rd_gray[1]/Q``
     - ``u_core.u_host_fifo.u_rd_pointer_sync.stage[0][1]/D``
   * - 
     - shift, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - pixel to core
     - func, setup (slow)
     - +6.320 (max delay)
     - 0
     - 8
     - ``u_core.u_output_stage.u_pixel.field_toggle/Q``
     - ``u_core.u_output_stage.u_field_start.u_sync.stage[0]/D``
   * - 
     - func, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - 
     - shift, setup (slow)
     - +18.913 (max delay)
     - 0
     - 8
     - ``u_core.u_output_stage.u_pixel.field_toggle/Q``
     - ``u_core.u_output_stage.u_field_start.u_sync.stage[0]/D``
   * - 
     - shift, hold (fast)
     - cut by set_false_path -hold
     - 
     - 
     - 
     - 
   * - core to pixel
     - func, setup (slow)
     - +3.616 (max delay)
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
     - +16.208 (max delay)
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
     - +9.424
     - 7
     - 17
     - ``host_data[0]``
     - ``u_core.u_host_port.fifo_wr_data[0]/D``
   * - 
     - func, hold (fast)
     - +1.475
     - 1
     - 17
     - ``host_data[7]``
     - ``u_core.u_host_port.fifo_wr_data[7]/D``
   * - 
     - shift, setup (slow)
     - +8.283 (max delay)
     - 1
     - 17
     - ``host_data[15]``
     - ``u_core.u_host_port.fifo_wr_data[15]/D``
   * - 
     - shift, hold (fast)
     - +0.241
     - 5
     - 3
     - ``host_valid``
     - ``u_core.u_host_port.fifo_wr_en/D``
   * - host outputs
     - func, setup (slow)
     - +6.909
     - 2
     - 2
     - ``u_core.u_host_port.host_ready/Q``
     - ``host_ready``
   * - 
     - func, hold (fast)
     - +1.903
     - 2
     - 2
     - ``u_core.u_host_port.irq/Q``
     - ``irq``
   * - 
     - shift, setup (slow)
     - +22.459
     - 2
     - 2
     - ``u_core.u_host_port.host_ready/Q``
     - ``host_ready``
   * - 
     - shift, hold (fast)
     - +1.903
     - 2
     - 2
     - ``u_core.u_host_port.irq/Q``
     - ``irq``
   * - video inputs
     - func, setup (slow)
     - +1.417
     - 7
     - 2
     - ``vid_de``
     - ``u_core.u_output_stage.u_pixel.de_in/D``
   * - 
     - func, hold (fast)
     - +0.466
     - 6
     - 2
     - ``vid_fld``
     - ``u_core.u_output_stage.u_pixel.fld_in/D``
   * - 
     - shift, setup (slow)
     - +25.904
     - 7
     - 2
     - ``vid_de``
     - ``u_core.u_output_stage.u_pixel.de_in/D``
   * - 
     - shift, hold (fast)
     - +0.466
     - 6
     - 2
     - ``vid_fld``
     - ``u_core.u_output_stage.u_pixel.fld_in/D``
   * - video outputs
     - func, setup (slow)
     - +1.493
     - 3
     - 30
     - ``u_core.u_output_stage.u_pixel.vid_fill[9]/Q``
     - ``vid_fill[9]``
   * - 
     - func, hold (fast)
     - +0.316
     - 2
     - 30
     - ``u_core.u_output_stage.u_pixel.vid_key[2]/Q``
     - ``vid_key[2]``
   * - 
     - shift, setup (slow)
     - +19.211
     - 4
     - 16
     - ``u_core.u_blitter.u_settings.g_layer[3].g_entry[29].entry_shadow[10]/Q``
     - ``vid_fill[2]``
   * - 
     - shift, hold (fast)
     - +2.095
     - 2
     - 16
     - ``u_core.u_host_fifo.storage[6][8]/Q``
     - ``vid_fill[0]``
   * - scan chain heads
     - func, setup (slow)
     - +0.461 (max delay)
     - 11
     - 16
     - ``host_data[4]``
     - ``u_core.u_glyph_cache.g_set[7].key[3][21]/SCD``
   * - 
     - func, hold (fast)
     - +2.418
     - 5
     - 1
     - ``host_data[0]``
     - ``u_core.u_host_port.u_irq_sync.stage[1]/SCD``
   * - 
     - shift, setup (slow)
     - +24.322
     - 11
     - 16
     - ``host_data[4]``
     - ``u_core.u_glyph_cache.g_set[7].key[3][21]/SCD``
   * - 
     - shift, hold (fast)
     - +0.140
     - 7
     - 16
     - ``host_data[8]``
     - ``u_core.u_scan_converter.g_entry[4].entry[13]/SCD``
   * - reset pads into logic
     - func, setup (slow)
     - +14.362 (max delay)
     - 12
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
     - +1.163 (max delay)
     - 23
     - 220
     - ``host_rst_n``
     - ``u_core.u_parser.commit_pending/D``
   * - 
     - shift, hold (fast)
     - +0.202
     - 21
     - 218
     - ``rst_n``
     - ``u_core.u_output_stage.u_underrun.pulse/D``
   * - reset recovery and removal
     - func, setup (slow)
     - +1.550
     - 22
     - 9,141
     - ``u_core.u_core_reset.stage_2/Q``
     - ``u_core.u_channel_c.out_data[63]/RESET_B``
   * - 
     - func, hold (fast)
     - +0.413
     - 4
     - 9,135
     - ``u_core.u_host_link_reset.stage_2/Q``
     - ``u_core.u_parser.remaining[7]/RESET_B``
   * - 
     - shift, setup (slow)
     - +3.389 (max delay)
     - 24
     - 9,141
     - ``rst_n``
     - ``u_core.u_host_port.host_ready/RESET_B``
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
     - D 2; RESET_B 6; other 8 (sg13g2_mux2_2/A1 3, sg13g2_mux2_1/A1 2, bondpad_70x70/pad 3)
     - The three reset pads are asynchronous. Each enters its reset synchronizers and, through their test bypass gates, the reset trees behind them. Release is synchronized, so the bound of 20 ns only keeps these paths finite. The input delays only tie each pad to the clock of its own domain.
   * - func
     - func.sdc:85
     - ``set_false_path -hold -from rst_n host_rst_n pix_rst_n``
     - 16
     - D 2; RESET_B 6; other 8 (sg13g2_mux2_2/A1 3, sg13g2_mux2_1/A1 2, bondpad_70x70/pad 3)
     - as above
   * - func
     - func.sdc:99
     - ``set_max_delay 7.407 -ignore_clock_latency -from host_clk -to core_clk``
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
     - ``set_max_delay 7.407 -ignore_clock_latency -from core_clk -to host_clk``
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
     - ``set_max_delay 7.407 -ignore_clock_latency -from pix_clk -to core_clk``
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
     - ``set_max_delay 7.407 -ignore_clock_latency -from core_clk -to pix_clk``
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
     - ``set_max_delay 20.0 -ignore_clock_latency -from rst_n host_rst_n pix_rst_n -through 16630 pins``
     - 9,143
     - D 2; RESET_B 9,141
     - The paths into the reset pins of the registers and into the first stage of each link reset synchronizer stay asynchronous, with a bound and no hold check. The bound names those pins with -through, because -to would also bound the assertion edge, which no check times. The clock gate enables and data inputs that the link resets reach through the commit logic keep the port budget, or the crossing bound below where the pad belongs to another domain.
   * - shift
     - shift.sdc:81
     - ``set_false_path -hold -from rst_n host_rst_n pix_rst_n -through 16630 pins``
     - 9,143
     - D 2; RESET_B 9,141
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
     - 19,636
     - 9,587 distinct endpoints
     - 

An endpoint is counted once for each exception that reaches it, in each mode, and a set_false_path -hold reaches what the set_max_delay beside it reaches. Where an exception that names ports or pins and one that names only clocks reach one endpoint, the first applies. Summed over both modes the exceptions reach 20,260 endpoints (func 624, shift 19,636), and 292 distinct ones in func and 9,587 distinct ones in shift. That sum is sign-off's excepted_endpoints (20,260 of 86,078 timed endpoints). Its 16 exceptions are the 12 exception lines and 4 case analysis or disabled arc lines of the constraints, each counted once.
