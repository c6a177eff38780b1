{
  "top": "cayambe_acq",
  "files": [
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram.sv",
    "rtl/acq_async_fifo.sv",
    "rtl/acq_systime.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_ahb.sv",
    "rtl/acq_snapshot.sv",
    "rtl/acq_code.sv",
    "rtl/acq_wipeoff.sv",
    "rtl/acq_corr_lane.sv",
    "rtl/acq_corr_group.sv",
    "rtl/acq_psum.sv",
    "rtl/acq_seq.sv",
    "rtl/acq_search.sv",
    "rtl/acq_fft_path.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_energy.sv",
    "rtl/acq_grid.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_backend.sv",
    "rtl/cayambe_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "acq_clk",
      "period_ns": 12.715,
      "target_ns": 12.715
    },
    {
      "port": "hclk",
      "period_ns": 19.23,
      "target_ns": 19.23
    },
    {
      "port": "smp_clk",
      "period_ns": 61.094,
      "target_ns": 61.094
    }
  ],
  "reset": {
    "port": "acq_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cayambe_acq_tb",
    "files": [
      "tb/cayambe_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_hclk",
      "+test=reset_acq",
      "+test=reset_smp",
      "+test=reset_all +seed=1",
      "+test=reset_all +seed=3",
      "+test=saturate",
      "+test=ordering",
      "+test=systime"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "flow/constraints/cayambe_acq_func.sdc",
      "flow/constraints/cayambe_acq_shift.sdc"
    ]
  },
  "goal": {
    "figure": "satellite_cycles_at_32_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
