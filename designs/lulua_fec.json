{
  "top": "lulua_fec",
  "files": [
    "rtl/fec/fec_gf_pkg.sv",
    "models/fakeregfile_64x64.sv",
    "rtl/common/sram_rf64x64.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/fec/fec_tx_crc.sv",
    "rtl/fec/fec_rs_enc.sv",
    "rtl/fec/fec_tx_lanes.sv",
    "rtl/fec/fec_rx_capture.sv",
    "rtl/fec/fec_deskew.sv",
    "rtl/fec/fec_syndrome.sv",
    "rtl/fec/fec_locator.sv",
    "rtl/fec/fec_search.sv",
    "rtl/fec/fec_correct.sv",
    "rtl/fec/lulua_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lulua_tb",
    "instance": "dut.u_fec0",
    "files": [
      "rtl/common/sram_sp256x128.sv",
      "rtl/d2d/d2d_clkrst.sv",
      "rtl/d2d/d2d_csr.sv",
      "rtl/d2d/d2d_train.sv",
      "rtl/d2d/d2d_fab_tx.sv",
      "rtl/d2d/d2d_replay.sv",
      "rtl/d2d/d2d_link_tx.sv",
      "rtl/d2d/d2d_link_rx.sv",
      "rtl/d2d/lulua_d2d.sv",
      "build/bench/tb/lulua_ref_pkg.sv",
      "build/bench/tb/lulua_bench_pkg.sv",
      "build/bench/tb/lulua_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nak",
      "+test=errors",
      "+test=skew",
      "+test=stall",
      "+test=axi",
      "+test=resets",
      "+test=loopback",
      "+test=random +seed=2",
               "+test=corners",
   "+test=counters",
   "+test=repairs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/bench/tb/lulua_ref_pkg.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/lulua_fec.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/plan.rst", "doc/interface.rst"]}
}
