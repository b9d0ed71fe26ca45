{
  "top": "acq_engine",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_bit_noreset.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/fab_regs.sv",
    "rtl/cdc_bridge.sv",
    "rtl/bist_bus.sv",
    "rtl/acq_sequencer.sv",
    "rtl/sine_table.sv",
    "rtl/sample_frontend.sv",
    "rtl/gold_code_gen.sv",
    "rtl/twiddle_rom.sv",
    "rtl/fft_dot_product.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/doppler_bins.sv",
    "rtl/grid_accumulator.sv",
    "rtl/candidate_list.sv",
    "rtl/candidate_buffer.sv",
    "rtl/acq_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_engine_tb",
    "files": [
      "tb/sample_source.sv",
      "tb/candidate_sink.sv",
      "tb/acq_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sixteen",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=saturation",
      "+test=registers",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=abort",
      "+test=bist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/acq_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pass",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast Acquisition Unit for GPS/GALILEO Receivers in Space Environment"
    ]
  }
}
