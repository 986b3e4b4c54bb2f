{
  "top": "isdbt_sync",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_512x64.v",
    "rtl/cdc_fifo.v",
    "rtl/tuner_if.v",
    "rtl/timing_nco.v",
    "rtl/farrow_datapath.v",
    "rtl/farrow_resampler.v",
    "rtl/freq_nco.v",
    "rtl/sincos_table.v",
    "rtl/derotator.v",
    "rtl/corr_cordic.v",
    "rtl/gi_correlator.v",
    "rtl/fft_if.v",
    "rtl/config_decoder.v",
    "rtl/carrier_sequencer.v",
    "rtl/interp_macro_slice.v",
    "rtl/interp_queue.v",
    "rtl/sp_interpolator.v",
    "rtl/pilot_extractor.v",
    "rtl/sync_loops.v",
    "rtl/tmcc_decoder.v",
    "rtl/isdbt_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "tuner_clk",
      "period_ns": 61.538,
      "target_ns": 61.538
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tuner_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isdbt_sync_tb",
    "files": [
      "tb/isdbt_sync_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=oneseg",
      "+test=idle",
      "+test=acquire",
      "+test=tracking",
      "+test=tmcc",
      "+test=config",
      "+test=stalls",
      "+test=core_reset",
      "+test=tuner_reset",
      "+test=phase",
      "+test=cuts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/isdbt_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/isdbt_sync.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ARIB STD-B31, Transmission system for digital terrestrial television broadcasting"
    ]
  }
}
