{
  "top": "cca_radio",
  "files": [
    "rtl/cca_pkg.sv",
    "rtl/cca_radio*.sv",
    "rtl/cca_rx_fifo*.sv",
    "rtl/cca_autocorr*.sv",
    "rtl/cca_normalize*.sv",
    "rtl/cca_energy_detect*.sv",
    "rtl/cca_sync.sv",
    "rtl/cca_reset_sync.sv",
    "rtl/cca_scan_clock_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    },
    {
      "port": "rx_clk",
      "period_ns": 3.125,
      "target_ns": 3.125
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cca_tb",
    "files": [
      "rtl/cca_top*.sv",
      "rtl/cca_clock_*.sv",
      "rtl/cca_history*.sv",
      "rtl/cca_alloc*.sv",
      "rtl/cca_timers*.sv",
      "rtl/cca_mac_report*.sv",
      "rtl/cca_axi_regs*.sv",
      "rtl/cca_engine*.sv",
      "rtl/cca_sram_*.sv",
      "rtl/cca_rf_*.sv",
      "rtl/macros/*.v",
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
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=mode_e",
      "+test=energy",
      "+test=switch",
      "+test=clock_detect",
      "+test=resets",
      "+test=reset_sweep",
      "+test=r1 +then=puncture",
      "+test=counters",
      "+test=power_start",
      "+test=cfo",
      "+test=engine_release"
    ],
    "instance": "dut.u_radio0"
  },
  "spec": "doc/plan.rst",
  "model": "model/cca_radio_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cca_radio/config.mk",
    "sdc": [
      "constraints/cca_radio_F.sdc"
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
