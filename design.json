{
  "top": "harmonic_analyzer",
  "files": [
    "rtl/ha_acq_bridge.sv",
    "rtl/ha_acq_config.sv",
    "rtl/ha_acq_output.sv",
    "rtl/ha_acquisition.sv",
    "rtl/ha_axi_slave.sv",
    "rtl/ha_bank_crossbar.sv",
    "rtl/ha_clock_controller.sv",
    "rtl/ha_clock_gate.sv",
    "rtl/ha_clock_mux.sv",
    "rtl/ha_fft.sv",
    "rtl/ha_fft_lane.sv",
    "rtl/ha_fft_multiplier.sv",
    "rtl/ha_fft_sequencer.sv",
    "rtl/ha_fft_twiddle_rotator.sv",
    "rtl/ha_fft_word_split.sv",
    "rtl/ha_fft_write_queue.sv",
    "rtl/ha_fll.sv",
    "rtl/ha_interpolator.sv",
    "rtl/ha_post_fetch.sv",
    "rtl/ha_post_multiplier.sv",
    "rtl/ha_post_processor.sv",
    "rtl/ha_record_output.sv",
    "rtl/ha_register_file.sv",
    "rtl/ha_reset_sense.sv",
    "rtl/ha_reset_sync.sv",
    "rtl/ha_revision_bit.sv",
    "rtl/ha_ring.sv",
    "rtl/ha_ring_writer.sv",
    "rtl/ha_sample_fifo.sv",
    "rtl/ha_sample_input.sv",
    "rtl/ha_sram_1024x64.sv",
    "rtl/ha_sram_256x32.sv",
    "rtl/ha_sram_512x16.sv",
    "rtl/ha_sram_512x64.sv",
    "rtl/ha_sync.sv",
    "rtl/ha_twiddle_unit.sv",
    "rtl/ha_wave_bus.sv",
    "rtl/ha_window_scheduler.sv",
    "rtl/harmonic_analyzer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.864,
      "target_ns": 9.864
    },
    {
      "port": "clk_acq",
      "period_ns": 10.172,
      "target_ns": 10.172
    },
    {
      "port": "clk_axi",
      "period_ns": 19.728,
      "target_ns": 19.728
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_acq_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ha_tb",
    "files": [
      "tb/ha_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=system60",
      "+test=bypass",
      "+test=backpressure",
      "+test=fll_step",
      "+test=settings",
      "+test=reset_acq",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=events",
      "+test=events_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ha_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
