{
  "top": "cca_top",
  "files": [
    "rtl/cca_pkg.sv",
    "rtl/cca_[!p]*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fast",
      "period_ns": 0.893,
      "target_ns": 0.893
    },
    {
      "port": "clk_eco",
      "period_ns": 1.786,
      "target_ns": 1.786
    },
    {
      "port": "rx_clk0",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "rx_clk1",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "rx_clk2",
      "period_ns": 3.125,
      "target_ns": 3.125
    },
    {
      "port": "rx_clk3",
      "period_ns": 3.125,
      "target_ns": 3.125
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cca_tb",
    "files": [
      "tb/cca_tb_clock.sv",
      "tb/cca_tb_axi.sv",
      "tb/cca_tb_stream.sv",
      "tb/cca_tb_mac.sv",
      "tb/cca_tb_phase.sv",
      "tb/cca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 36,
    "plusargs": [
      "+test=workload",
      "+test=mode_e +then=round",
      "+test=energy",
      "+test=switch +then=overflow_reset,clock_mode_por",
      "+test=rx_clock_late +then=clock_detect,slow_eco,cfg_clock_start +verilator+rand+reset+2",
      "+test=resets +then=join,dispatch",
      "+test=reset_sweep +then=deadline,silence_preamble",
      "+test=r1 +then=puncture",
      "+test=counters +then=hover,floor",
      "+test=power_start +then=decode",
      "+test=cfo",
      "+test=engine_release"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cca_radio_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "cca_radio"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cca_top/config.mk",
    "sdc": [
      "constraints/cca_top_F.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
