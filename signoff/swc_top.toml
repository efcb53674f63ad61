# swc_top: sign-off configuration of the top level

include = "signoff/swc_top.limits.toml"
design  = "design.json"

[files]
synth = "build/swc_top/synth.v"
def   = "build/swc_top/6_final.def"
gds   = "build/swc_top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/swc_top.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/swc_top.scan.sdc"]

# Port budgets that the top sets itself. The lanes and APB keep the
# specification's budgets in shift mode, and a chain's ports take 20% of
# its clock.

[[timing.port]]
name     = ["*rx_data*"]
modes    = ["scan"]
input_ns = [0.3, 2.9]

[[timing.port]]
name      = ["*tx_data*"]
modes     = ["scan"]
output_ns = [-0.2, 2.6]

[[timing.port]]
name      = ["apb_*"]
modes     = ["scan"]
input_ns  = [5.0, 5.0]
output_ns = [5.0, 5.0]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [20, 20]
output_pct = [20, 20]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Crossings

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
reason = "reset pins, each sampled by the two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req", "u_regs.ack", "u_regs.core_ready"]
reason = "request, acknowledge and core-ready levels of the APB handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata", "u_regs.ack_rdata"]
reason = "access held while the request is raised, and read data held while the acknowledge is raised"

# Memories, from the kit's views with our own models

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Port partition, hardened once and placed eight times

[[macro]]
name = "swc_port"
lef  = "build/swc_port/swc_port.lef"
gds  = "build/swc_port/6_final.gds"
lib  = { slow = "build/swc_port/swc_port.slow.lib", typical = "build/swc_port/swc_port.typical.lib", fast = "build/swc_port/swc_port.fast.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement, so the RTL ties scan_out low"
