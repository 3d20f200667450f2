{
  "top": "rxb_port",
  "files": [
    "rtl/rxb_clock_gate.sv",
    "rtl/rxb_clock_mux.sv",
    "rtl/rxb_sync.sv",
    "rtl/rxb_reset_sync.sv",
    "rtl/rxb_lane_eb.sv",
    "rtl/rxb_deskew.sv",
    "rtl/rxb_crc16.sv",
    "rtl/rxb_flit_rx.sv",
    "rtl/rxb_unpack.sv",
    "rtl/rxb_hdm_decode.sv",
    "rtl/rxb_credit.sv",
    "rtl/rxb_port_cfg.sv",
    "rtl/rxb_port_pm.sv",
    "rtl/rxb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "lane_clk[0]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[1]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[2]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[3]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[4]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[5]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[6]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[7]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxb_tb",
    "files": [
      "rtl/rxb_cfg.sv",
      "rtl/rxb_queue_ram.sv",
      "rtl/rxb_queue.sv",
      "rtl/rxb_sched.sv",
      "rtl/rxb_xbar.sv",
      "rtl/rxb_stream_out.sv",
      "rtl/rxb_top.sv",
      "tb/rxb_tb_pkg.sv",
      "tb/rxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_host[0].u_port",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=l1 +seed=3",
      "+test=core_reset +seed=4",
      "+test=lane_reset +seed=5",
      "+test=retry +seed=6",
      "+test=config +seed=7",
      "+test=ordering +seed=8",
      "+test=skew +seed=9",
      "+test=backlog +seed=10",
      "+test=random +seed=11",
      "+test=credits +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rxb_tb_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxb_port/config.mk",
    "sdc": [
      "constraints/rxb_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
