rtl/async_fifo.sv
rtl/blit_compositor.sv
release/2.0/blit_lane.sv
rtl/blit_settings.sv
release/2.0/blit_walker.sv
release/1.2/blitter.sv
rtl/channel_mux.sv
rtl/clock_gate.sv
release/2.0/coverage_bank.sv
release/2.0/glyph_cache.sv
rtl/host_port.sv
rtl/line_buffer.sv
release/2.0/okenite_chip.sv
release/2.0/okenite_core.sv
rtl/outline_store.sv
release/1.3/output_event_receiver.sv
rtl/output_palette.sv
rtl/output_pixel.sv
release/1.2/output_reader.sv
rtl/output_stage.sv
release/1.3/packet_parser.sv
rtl/render_queue.sv
rtl/reset_sync.sv
rtl/scan_accumulator.sv
release/2.0/scan_converter.sv
rtl/scan_crossing.sv
rtl/scan_divider.sv
rtl/scan_flattener.sv
rtl/sram_512x64.sv
rtl/synchronizer.sv
rtl/video_pad_mux.sv
