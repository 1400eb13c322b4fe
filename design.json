{
  "top": "langkawi_pdcch",
  "files": [
    "rtl/langkawi_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/host_port.sv",
    "rtl/ctrl_regs.sv",
    "rtl/occasion_seq.sv",
    "rtl/intake.sv",
    "rtl/gold_seq.sv",
    "rtl/dot_product.sv",
    "rtl/gauss_multiplier.sv",
    "rtl/late_counter.sv",
    "rtl/dmrs_est.sv",
    "rtl/est_mem.sv",
    "rtl/cordic_vec.sv",
    "rtl/phase_loop.sv",
    "rtl/cordic_rot.sv",
    "rtl/weight_gen.sv",
    "rtl/wgt_mem.sv",
    "rtl/re_buffer.sv",
    "rtl/drain_seq.sv",
    "rtl/comb_lane.sv",
    "rtl/llr_pack.sv",
    "rtl/langkawi_pdcch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "host_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "langkawi_pdcch_tb",
    "files": [
      "tb/langkawi_pdcch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +re_stall=30 +llr_stall=30 +seed=1",
      "+test=partial",
      "+test=backtoback",
      "+test=core_reset",
      "+test=host_reset",
      "+test=extremes",
      "+test=protocol",
      "+test=registers",
      "+test=registers +power_up=core_first",
      "+test=handshake",
      "+test=sequence"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/langkawi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_first_llr_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Forum thread on a hand-written FFT core with block floating point (2009)",
      "Vacher, Calcul cable d'une transformee de Fourier a tres grand nombre d'echantillons (thesis, 1997)"
    ]
  }
}
