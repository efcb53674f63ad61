# swc_port: sign-off configuration of the port partition

include = "signoff/swc_port.limits.toml"
design  = "designs/swc_port.json"

[files]
synth = "build/swc_port/synth.v"
def   = "build/swc_port/6_final.def"
gds   = "build/swc_port/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/swc_port.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/swc_port.scan.sdc"]

# Port budgets that the partition sets itself. The lanes keep the
# specification's budgets in shift mode, the core side leaves 30% of the
# period inside the partition, and a chain's ports take up to 20% of its clock, with
# hold checked from 0.

[[timing.port]]
name     = ["*rx_data*"]
modes    = ["scan"]
input_ns = [0.3, 2.9]

[[timing.port]]
name      = ["*tx_data*"]
modes     = ["scan"]
output_ns = [-0.2, 2.6]

[[timing.port]]
name       = ["ing_*", "adm_*", "egr_*", "ret_*", "cfg_*"]
input_pct  = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Crossings

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n*", "tx_rst_n"]
reason = "reset pins, each sampled by the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2", "u_tx_reset.stage2", "u_rx.g_lane[*].u_lane_rx.u_rx_reset.stage2",
          "u_tx_fifo.u_sync_core_rst.stage2", "u_rx.g_lane[*].u_lane_rx.u_buffer.rd_busy",
          "u_rx.g_lane[*].u_lane_rx.u_buffer.rd_own", "u_rx.g_lane[*].u_lane_rx.u_buffer.u_rd_own_sync.stage2"]
reason = "one side's reset of a Gray FIFO, passed through two stages into the other side so that the FIFO resets as one unit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx.g_lane[*].u_lane_rx.u_buffer.rd_gray", "u_rx.g_lane[*].u_lane_rx.u_buffer.wr_gray",
          "u_rx.g_lane[*].u_lane_rx.u_buffer.wr_ready", "u_tx_fifo.read_gray", "u_tx_fifo.write_gray"]
reason = "Gray pointers of the elastic buffers and the transmit FIFO, and the write side's ready flag"

[[crossing]]
scheme = "qualified"
from   = ["u_rx.g_lane[*].u_lane_rx.u_buffer.g_row[*].row_data"]
reason = "elastic buffer rows, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.g_lane[*].g_entry[*].stored_block"]
reason = "transmit FIFO entries, read only once the synchronized write pointer has passed them"

# The top's memories stand in the bench that tests this partition

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Twelve runs fill the partition's bench, which takes the runs aimed at
# port 0 in place of test=group and test=recovery, whose cases lie in the
# top or on port 3. Those two stand here with the rest, with the same top
# and files. The lost answers (model cases L5 and L6) run with port 0 in the
# link-response case in the bench and in the accept case here. The run
# test=link sends link-requests right behind port 0's packets, drops an
# ALIGN column on one lane and holds an answer through a transmit reset of
# port 0, and test=pause refuses a packet while the one
# behind it still arrives. The runs test=full and test=burst of the buffer
# path revision (review R23 and R28) also stand here, and test=stray sends
# packet-accepted symbols for ackIDs that are not outstanding while a
# packet waits for its answer. Run test=txreset holds a port's transmit side
# in reset while its partner sends 3 to 12 packets, and once in full
# traffic, and test=chain checks that a queued packet follows the one
# ahead of it with no end-of-packet between them. Run test=lanes resets
# every lane of every port alone and makes every port lose one ALIGN
# column.
[[extra_bench]]
top       = "swc_tb"
files     = ["rtl/common/swc_bank_ram.sv", "rtl/common/swc_slot_ram.sv",
             "rtl/top/swc_pipe_reg.sv", "rtl/top/swc_skid.sv", "rtl/top/swc_bank_sched.sv",
             "rtl/top/swc_write_port.sv", "rtl/top/swc_write_xbar.sv", "rtl/top/swc_read_port.sv",
             "rtl/top/swc_read_xbar.sv", "rtl/top/swc_free_map.sv", "rtl/top/swc_admission.sv",
             "rtl/top/swc_queue_mgr.sv", "rtl/top/swc_switch_core.sv", "rtl/top/swc_apb_slave.sv",
             "rtl/top/swc_cfg_master.sv", "rtl/top/swc_top_regs.sv", "rtl/top/swc_top.sv",
             "tb/swc_scoreboard.sv", "tb/swc_apb_driver.sv", "tb/swc_link_partner.sv", "tb/swc_tb.sv"]
plusargs  = ["+test=lost +lost_output=0", "+test=group", "+test=recovery", "+test=pause", "+test=full",
             "+test=burst", "+test=acks", "+test=stray", "+test=txreset",
             "+test=chain", "+test=lanes"]
timescale = "1ns/1ps"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement, so the RTL ties scan_out low"

# Inputs that no register reads

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the configuration bus is 32 bits wide, and the only writable register of the partition, a route entry, holds 4 bits"
