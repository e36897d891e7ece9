{
  "top": "okenite_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/sram_512x64.sv",
    "rtl/video_pad_mux.sv",
    "rtl/channel_mux.sv",
    "rtl/blit_compositor.sv",
    "release/2.0/blit_lane.sv",
    "rtl/blit_settings.sv",
    "release/2.0/blit_walker.sv",
    "release/1.3/blitter.sv",
    "release/2.0/coverage_bank.sv",
    "release/2.0/glyph_cache.sv",
    "rtl/host_port.sv",
    "rtl/line_buffer.sv",
    "rtl/outline_store.sv",
    "release/1.3/output_event_receiver.sv",
    "rtl/output_palette.sv",
    "rtl/output_pixel.sv",
    "rtl/output_reader.sv",
    "rtl/output_stage.sv",
    "release/1.3/packet_parser.sv",
    "rtl/render_queue.sv",
    "rtl/scan_accumulator.sv",
    "release/2.0/scan_converter.sv",
    "rtl/scan_crossing.sv",
    "rtl/scan_divider.sv",
    "rtl/scan_flattener.sv",
    "release/2.0/okenite_core.sv",
    "release/2.0/okenite_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "pix_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "host_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "okenite_tb",
    "files": [
      "tb/okenite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 36,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=packets",
      "+test=commit",
      "+test=cache_bound",
      "+test=dr1",
      "+test=reload",
      "+test=render",
      "+test=underrun",
      "+test=dr11",
      "+test=dr12",
      "+test=dr13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/okenite_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
