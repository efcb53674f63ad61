{
  "top": "swc_top",
  "files": [
    "rtl/common/swc_pkg.sv",
    "rtl/common/swc_sync2.sv",
    "rtl/common/swc_reset_sync.sv",
    "rtl/common/swc_clock_gate.sv",
    "rtl/common/swc_bank_ram.sv",
    "rtl/common/swc_slot_ram.sv",
    "rtl/port/swc_elastic_buffer.sv",
    "rtl/port/swc_lane_rx.sv",
    "rtl/port/swc_lane_align.sv",
    "rtl/port/swc_rx_link.sv",
    "rtl/port/swc_route_lookup.sv",
    "rtl/port/swc_ingress_ctrl.sv",
    "rtl/port/swc_port_rx.sv",
    "rtl/port/swc_egress_ctrl.sv",
    "rtl/port/swc_tx_fifo.sv",
    "rtl/port/swc_tx_link.sv",
    "rtl/port/swc_port_regs.sv",
    "rtl/port/swc_port.sv",
    "rtl/top/swc_pipe_reg.sv",
    "rtl/top/swc_skid.sv",
    "rtl/top/swc_bank_sched.sv",
    "rtl/top/swc_write_port.sv",
    "rtl/top/swc_write_xbar.sv",
    "rtl/top/swc_read_port.sv",
    "rtl/top/swc_read_xbar.sv",
    "rtl/top/swc_free_map.sv",
    "rtl/top/swc_admission.sv",
    "rtl/top/swc_queue_mgr.sv",
    "rtl/top/swc_switch_core.sv",
    "rtl/top/swc_apb_slave.sv",
    "rtl/top/swc_cfg_master.sv",
    "rtl/top/swc_top_regs.sv",
    "rtl/top/swc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "p0_rx_clk0",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p0_rx_clk1",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p0_rx_clk2",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p0_rx_clk3",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p1_rx_clk0",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p1_rx_clk1",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p1_rx_clk2",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p1_rx_clk3",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p2_rx_clk0",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p2_rx_clk1",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p2_rx_clk2",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p2_rx_clk3",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p3_rx_clk0",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p3_rx_clk1",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p3_rx_clk2",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p3_rx_clk3",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p4_rx_clk0",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p4_rx_clk1",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p4_rx_clk2",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p4_rx_clk3",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p5_rx_clk0",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p5_rx_clk1",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p5_rx_clk2",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p5_rx_clk3",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p6_rx_clk0",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p6_rx_clk1",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p6_rx_clk2",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p6_rx_clk3",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p7_rx_clk0",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p7_rx_clk1",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p7_rx_clk2",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p7_rx_clk3",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p0_tx_clk",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p1_tx_clk",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p2_tx_clk",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p3_tx_clk",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p4_tx_clk",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p5_tx_clk",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p6_tx_clk",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "p7_tx_clk",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "p0_rx_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "p0_rx_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "p0_rx_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "p0_rx_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "p0_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p1_rx_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "p1_rx_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "p1_rx_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "p1_rx_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "p1_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p2_rx_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "p2_rx_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "p2_rx_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "p2_rx_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "p2_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p3_rx_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "p3_rx_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "p3_rx_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "p3_rx_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "p3_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p4_rx_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "p4_rx_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "p4_rx_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "p4_rx_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "p4_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p5_rx_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "p5_rx_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "p5_rx_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "p5_rx_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "p5_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p6_rx_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "p6_rx_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "p6_rx_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "p6_rx_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "p6_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p7_rx_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "p7_rx_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "p7_rx_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "p7_rx_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "p7_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "swc_tb",
    "files": [
      "tb/swc_scoreboard.sv",
      "tb/swc_apb_driver.sv",
      "tb/swc_link_partner.sv",
      "tb/swc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=resets",
      "+test=retry",
      "+test=errors",
      "+test=downstream",
      "+test=short",
      "+test=group",
      "+test=recovery",
      "+test=ppm",
      "+test=route",
      "+test=answers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/swc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "swc_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/swc_top.cfg.tcl",
    "sdc": [
      "constraints/swc_top.func.sdc",
      "constraints/swc_top.scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
