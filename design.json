{
  "top": "dcr",
  "files": [
    "rtl/dcr_clock_select.v",
    "rtl/dcr_clock_gate.v",
    "rtl/dcr_clock_mux.v",
    "rtl/dcr_sync2.v",
    "rtl/dcr_reset_sync.v",
    "rtl/dcr_sram_512x32.v",
    "rtl/dcr_sram_256x32.v",
    "rtl/dcr_clkgen.v",
    "rtl/dcr_apb.v",
    "rtl/dcr_regs.v",
    "rtl/dcr_capture.v",
    "rtl/dcr_gearbox.v",
    "rtl/dcr_butterfly.v",
    "rtl/dcr_fft_engine.v",
    "rtl/dcr_fft.v",
    "rtl/dcr_cordic.v",
    "rtl/dcr_correct.v",
    "rtl/dcr_divider.v",
    "rtl/dcr_fit.v",
    "rtl/dcr_seq.v",
    "rtl/dcr_results.v",
    "rtl/dcr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smpclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scanclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcr_tb",
    "files": [
      "tb/dcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=offset0",
      "+test=offset2000",
      "+test=offset4000",
      "+test=offset7990",
      "+test=smp_reset",
      "+test=p_reset",
      "+test=backpressure",
      "+test=regs",
      "+test=overrun",
      "+test=lost_jitter"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dcr_model.py",
  "macros": [
    "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
    "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dcr_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_refresh_dsp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}