// ============================================================================
// files.f
// Synthesizable RTL in compile order
// ============================================================================

// Shared
rtl/common/swc_pkg.sv
rtl/common/swc_sync2.sv
rtl/common/swc_reset_sync.sv
rtl/common/swc_clock_gate.sv
rtl/common/swc_bank_ram.sv
rtl/common/swc_slot_ram.sv

// Port partition
rtl/port/swc_elastic_buffer.sv
rtl/port/swc_lane_rx.sv
rtl/port/swc_lane_align.sv
rtl/port/swc_rx_link.sv
rtl/port/swc_route_lookup.sv
rtl/port/swc_ingress_ctrl.sv
rtl/port/swc_port_rx.sv
rtl/port/swc_egress_ctrl.sv
rtl/port/swc_tx_fifo.sv
rtl/port/swc_tx_link.sv
rtl/port/swc_port_regs.sv
rtl/port/swc_port.sv

// Top
rtl/top/swc_pipe_reg.sv
rtl/top/swc_skid.sv
rtl/top/swc_bank_sched.sv
rtl/top/swc_write_port.sv
rtl/top/swc_write_xbar.sv
rtl/top/swc_read_port.sv
rtl/top/swc_read_xbar.sv
rtl/top/swc_free_map.sv
rtl/top/swc_admission.sv
rtl/top/swc_queue_mgr.sv
rtl/top/swc_switch_core.sv
rtl/top/swc_apb_slave.sv
rtl/top/swc_cfg_master.sv
rtl/top/swc_top_regs.sv
rtl/top/swc_top.sv
