{
  "top": "swc_port",
  "files": [
    "rtl/common/swc_pkg.sv",
    "rtl/common/swc_sync2.sv",
    "rtl/common/swc_reset_sync.sv",
    "rtl/common/swc_clock_gate.sv",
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
    "rtl/port/swc_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk0",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "rx_clk1",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "rx_clk2",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "rx_clk3",
      "period_ns": 6.497,
      "target_ns": 6.497
    },
    {
      "port": "tx_clk",
      "period_ns": 6.497,
      "target_ns": 6.497
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "swc_tb",
    "files": [
      "rtl/common/swc_bank_ram.sv",
      "rtl/common/swc_slot_ram.sv",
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
      "rtl/top/swc_top.sv",
      "tb/swc_scoreboard.sv",
      "tb/swc_apb_driver.sv",
      "tb/swc_link_partner.sv",
      "tb/swc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=resets",
      "+test=retry",
      "+test=errors",
      "+test=downstream",
      "+test=short",
      "+test=link",
      "+test=lost +lost_output=7",
      "+test=ppm",
      "+test=route",
      "+test=order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/swc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/swc_port.cfg.tcl",
    "sdc": [
      "constraints/swc_port.func.sdc",
      "constraints/swc_port.scan.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
