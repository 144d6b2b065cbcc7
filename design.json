{
  "top": "brx",
  "files": [
    "rtl/brx_pkg.sv",
    "rtl/brx_sync.sv",
    "rtl/brx_reset_sync.sv",
    "rtl/brx_clock_gate.sv",
    "rtl/brx_sram_256x128.sv",
    "rtl/brx_sram_256x64.sv",
    "rtl/brx_sram_64x28.sv",
    "rtl/brx_lane_capture.sv",
    "rtl/brx_grant_queue.sv",
    "rtl/brx_delimiter_search.sv",
    "rtl/brx_burst_sync.sv",
    "rtl/brx_packer.sv",
    "rtl/brx_codeword_buffer.sv",
    "rtl/brx_handoff.sv",
    "rtl/brx_counters.sv",
    "rtl/brx_regs.sv",
    "rtl/brx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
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
    "top": "brx_tb",
    "files": [
      "model/brx_model.sv",
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=alternate +seed=1",
      "+test=offsets +seed=1",
      "+test=shortened+backpressure +seed=1",
      "+test=resets+reset_parity +seed=1",
      "+test=regs+grants+status_bits+grant_window+codec_change+grant_timing +seed=1",
      "+test=random +seed=1",
      "+test=alternate +seed=2",
      "+test=random+pool_rate +seed=2",
      "+test=handoff+parity_contention +seed=1 +rounds=80",
      "+test=truncate+reset_lane +seed=1",
      "+test=reset_each+reset_phase+reset_all +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brx_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/brx_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
