{
  "top": "rxb_top",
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
    "rtl/rxb_port.sv",
    "rtl/rxb_cfg.sv",
    "rtl/rxb_queue_ram.sv",
    "rtl/rxb_queue.sv",
    "rtl/rxb_sched.sv",
    "rtl/rxb_xbar.sv",
    "rtl/rxb_stream_out.sv",
    "rtl/rxb_top.sv"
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
      "port": "lane_clk[8]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[9]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[10]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[11]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[12]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[13]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[14]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[15]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[16]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[17]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[18]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[19]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[20]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[21]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[22]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[23]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[24]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[25]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[26]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[27]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[28]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[29]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[30]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[31]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[32]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[33]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[34]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[35]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[36]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[37]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[38]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[39]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[40]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[41]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[42]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[43]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[44]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[45]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[46]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[47]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[48]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[49]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[50]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[51]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[52]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[53]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[54]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[55]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[56]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[57]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[58]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[59]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[60]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[61]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[62]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_clk[63]",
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
      "tb/rxb_tb_pkg.sv",
      "tb/rxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "macros": [
    "fakeregfile_128x64",
    "rxb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxb_top/config.mk",
    "sdc": [
      "constraints/rxb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_util_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
