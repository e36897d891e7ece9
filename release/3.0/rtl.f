rtl/async_fifo.sv
rtl/blit_compositor.sv
release/3.0/blit_lane.sv
rtl/blit_settings.sv
rtl/blit_walker.sv
release/3.0/blitter.sv
rtl/channel_mux.sv
rtl/clock_gate.sv
rtl/coverage_bank.sv
rtl/glyph_cache.sv
rtl/host_port.sv
rtl/line_buffer.sv
rtl/okenite_chip.sv
rtl/okenite_core.sv
rtl/outline_store.sv
rtl/output_event_receiver.sv
rtl/output_palette.sv
rtl/output_pixel.sv
rtl/output_reader.sv
rtl/output_stage.sv
rtl/packet_parser.sv
rtl/render_queue.sv
rtl/reset_sync.sv
rtl/scan_accumulator.sv
rtl/scan_converter.sv
rtl/scan_crossing.sv
rtl/scan_divider.sv
rtl/scan_flattener.sv
rtl/sram_1024x64.sv
rtl/sram_512x64.sv
rtl/synchronizer.sv
rtl/video_pad_mux.sv
