{
  "top": "pusch_rx",
  "files": [
    "rtl/idft_cos_pkg.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/store_fifo.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/ctx_port.sv",
    "rtl/slot_mem.sv",
    "rtl/elem_align.sv",
    "rtl/chan_est.sv",
    "rtl/combiner.sv",
    "rtl/recip.sv",
    "rtl/normalize.sv",
    "rtl/idft_twiddle.sv",
    "rtl/idft_mac.sv",
    "rtl/idft_tbank.sv",
    "rtl/idft_engine12.sv",
    "rtl/idft.sv",
    "rtl/demap.sv",
    "rtl/drain.sv",
    "rtl/pusch_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pusch_rx_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/cfg_driver.sv",
      "tb/elem_driver.sv",
      "tb/ctx_load_driver.sv",
      "tb/ctx_store_monitor.sv",
      "tb/llr_monitor.sv",
      "tb/case_data.sv",
      "tb/protocol_checks.sv",
      "tb/pusch_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=commands",
      "+test=sizes",
      "+test=hopping",
      "+test=broken",
      "+test=cuts",
      "+test=context",
      "+test=resets",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pusch_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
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
