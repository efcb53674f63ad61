# swc_top: sign-off configuration of the top level

include = "signoff/swc_top.limits.toml"
design  = "design.json"
patience = 3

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

# The partitions take their reset pins raw and synchronize each in its own
# clock domain. The partition's own sign-off checks those synchronizers.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "p*_rx_rst_n*", "p*_tx_rst_n"]
to     = ["u_port*.core_rst_n", "u_port*.rx_rst_n*", "u_port*.tx_rst_n"]
reason = "reset pins passed straight to the hardened partitions, each synchronized there by two stages in the clock domain it resets"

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

# Supply bumps on a 50 um grid, each rail's row offset by half a pitch from
# the other's. A bump's 16 um pad is taken as three feed points on the M9
# strap under it.
[power]
sources.VDD = [["M9", 5.0, 19.0], ["M9", 5.0, 25.0], ["M9", 5.0, 31.0], ["M9", 5.0, 69.0], ["M9", 5.0, 75.0], ["M9", 5.0, 81.0], ["M9", 5.0, 119.0], ["M9", 5.0, 125.0], ["M9", 5.0, 131.0], ["M9", 5.0, 169.0], ["M9", 5.0, 175.0], ["M9", 5.0, 181.0], ["M9", 5.0, 219.0], ["M9", 5.0, 225.0], ["M9", 5.0, 231.0], ["M9", 55.0, 19.0], ["M9", 55.0, 25.0], ["M9", 55.0, 31.0], ["M9", 55.0, 69.0], ["M9", 55.0, 75.0], ["M9", 55.0, 81.0], ["M9", 55.0, 119.0], ["M9", 55.0, 125.0], ["M9", 55.0, 131.0], ["M9", 55.0, 169.0], ["M9", 55.0, 175.0], ["M9", 55.0, 181.0], ["M9", 55.0, 219.0], ["M9", 55.0, 225.0], ["M9", 55.0, 231.0], ["M9", 105.0, 19.0], ["M9", 105.0, 25.0], ["M9", 105.0, 31.0], ["M9", 105.0, 69.0], ["M9", 105.0, 75.0], ["M9", 105.0, 81.0], ["M9", 105.0, 119.0], ["M9", 105.0, 125.0], ["M9", 105.0, 131.0], ["M9", 105.0, 169.0], ["M9", 105.0, 175.0], ["M9", 105.0, 181.0], ["M9", 105.0, 219.0], ["M9", 105.0, 225.0], ["M9", 105.0, 231.0], ["M9", 155.0, 19.0], ["M9", 155.0, 25.0], ["M9", 155.0, 31.0], ["M9", 155.0, 69.0], ["M9", 155.0, 75.0], ["M9", 155.0, 81.0], ["M9", 155.0, 119.0], ["M9", 155.0, 125.0], ["M9", 155.0, 131.0], ["M9", 155.0, 169.0], ["M9", 155.0, 175.0], ["M9", 155.0, 181.0], ["M9", 155.0, 219.0], ["M9", 155.0, 225.0], ["M9", 155.0, 231.0], ["M9", 205.0, 19.0], ["M9", 205.0, 25.0], ["M9", 205.0, 31.0], ["M9", 205.0, 69.0], ["M9", 205.0, 75.0], ["M9", 205.0, 81.0], ["M9", 205.0, 119.0], ["M9", 205.0, 125.0], ["M9", 205.0, 131.0], ["M9", 205.0, 169.0], ["M9", 205.0, 175.0], ["M9", 205.0, 181.0], ["M9", 205.0, 219.0], ["M9", 205.0, 225.0], ["M9", 205.0, 231.0], ["M9", 255.0, 19.0], ["M9", 255.0, 25.0], ["M9", 255.0, 31.0], ["M9", 255.0, 69.0], ["M9", 255.0, 75.0], ["M9", 255.0, 81.0], ["M9", 255.0, 119.0], ["M9", 255.0, 125.0], ["M9", 255.0, 131.0], ["M9", 255.0, 169.0], ["M9", 255.0, 175.0], ["M9", 255.0, 181.0], ["M9", 255.0, 219.0], ["M9", 255.0, 225.0], ["M9", 255.0, 231.0], ["M9", 305.0, 19.0], ["M9", 305.0, 25.0], ["M9", 305.0, 31.0], ["M9", 305.0, 69.0], ["M9", 305.0, 75.0], ["M9", 305.0, 81.0], ["M9", 305.0, 119.0], ["M9", 305.0, 125.0], ["M9", 305.0, 131.0], ["M9", 305.0, 169.0], ["M9", 305.0, 175.0], ["M9", 305.0, 181.0], ["M9", 305.0, 219.0], ["M9", 305.0, 225.0], ["M9", 305.0, 231.0], ["M9", 355.0, 19.0], ["M9", 355.0, 25.0], ["M9", 355.0, 31.0], ["M9", 355.0, 69.0], ["M9", 355.0, 75.0], ["M9", 355.0, 81.0], ["M9", 355.0, 119.0], ["M9", 355.0, 125.0], ["M9", 355.0, 131.0], ["M9", 355.0, 169.0], ["M9", 355.0, 175.0], ["M9", 355.0, 181.0], ["M9", 355.0, 219.0], ["M9", 355.0, 225.0], ["M9", 355.0, 231.0], ["M9", 405.0, 19.0], ["M9", 405.0, 25.0], ["M9", 405.0, 31.0], ["M9", 405.0, 69.0], ["M9", 405.0, 75.0], ["M9", 405.0, 81.0], ["M9", 405.0, 119.0], ["M9", 405.0, 125.0], ["M9", 405.0, 131.0], ["M9", 405.0, 169.0], ["M9", 405.0, 175.0], ["M9", 405.0, 181.0], ["M9", 405.0, 219.0], ["M9", 405.0, 225.0], ["M9", 405.0, 231.0], ["M9", 455.0, 19.0], ["M9", 455.0, 25.0], ["M9", 455.0, 31.0], ["M9", 455.0, 69.0], ["M9", 455.0, 75.0], ["M9", 455.0, 81.0], ["M9", 455.0, 119.0], ["M9", 455.0, 125.0], ["M9", 455.0, 131.0], ["M9", 455.0, 169.0], ["M9", 455.0, 175.0], ["M9", 455.0, 181.0], ["M9", 455.0, 219.0], ["M9", 455.0, 225.0], ["M9", 455.0, 231.0], ["M9", 505.0, 19.0], ["M9", 505.0, 25.0], ["M9", 505.0, 31.0], ["M9", 505.0, 69.0], ["M9", 505.0, 75.0], ["M9", 505.0, 81.0], ["M9", 505.0, 119.0], ["M9", 505.0, 125.0], ["M9", 505.0, 131.0], ["M9", 505.0, 169.0], ["M9", 505.0, 175.0], ["M9", 505.0, 181.0], ["M9", 505.0, 219.0], ["M9", 505.0, 225.0], ["M9", 505.0, 231.0], ["M9", 555.0, 19.0], ["M9", 555.0, 25.0], ["M9", 555.0, 31.0], ["M9", 555.0, 69.0], ["M9", 555.0, 75.0], ["M9", 555.0, 81.0], ["M9", 555.0, 119.0], ["M9", 555.0, 125.0], ["M9", 555.0, 131.0], ["M9", 555.0, 169.0], ["M9", 555.0, 175.0], ["M9", 555.0, 181.0], ["M9", 555.0, 219.0], ["M9", 555.0, 225.0], ["M9", 555.0, 231.0], ["M9", 605.0, 19.0], ["M9", 605.0, 25.0], ["M9", 605.0, 31.0], ["M9", 605.0, 69.0], ["M9", 605.0, 75.0], ["M9", 605.0, 81.0], ["M9", 605.0, 119.0], ["M9", 605.0, 125.0], ["M9", 605.0, 131.0], ["M9", 605.0, 169.0], ["M9", 605.0, 175.0], ["M9", 605.0, 181.0], ["M9", 605.0, 219.0], ["M9", 605.0, 225.0], ["M9", 605.0, 231.0], ["M9", 655.0, 19.0], ["M9", 655.0, 25.0], ["M9", 655.0, 31.0], ["M9", 655.0, 69.0], ["M9", 655.0, 75.0], ["M9", 655.0, 81.0], ["M9", 655.0, 119.0], ["M9", 655.0, 125.0], ["M9", 655.0, 131.0], ["M9", 655.0, 169.0], ["M9", 655.0, 175.0], ["M9", 655.0, 181.0], ["M9", 655.0, 219.0], ["M9", 655.0, 225.0], ["M9", 655.0, 231.0], ["M9", 705.0, 19.0], ["M9", 705.0, 25.0], ["M9", 705.0, 31.0], ["M9", 705.0, 69.0], ["M9", 705.0, 75.0], ["M9", 705.0, 81.0], ["M9", 705.0, 119.0], ["M9", 705.0, 125.0], ["M9", 705.0, 131.0], ["M9", 705.0, 169.0], ["M9", 705.0, 175.0], ["M9", 705.0, 181.0], ["M9", 705.0, 219.0], ["M9", 705.0, 225.0], ["M9", 705.0, 231.0]]
sources.VSS = [["M9", 32.0, 44.0], ["M9", 32.0, 50.0], ["M9", 32.0, 56.0], ["M9", 32.0, 94.0], ["M9", 32.0, 100.0], ["M9", 32.0, 106.0], ["M9", 32.0, 144.0], ["M9", 32.0, 150.0], ["M9", 32.0, 156.0], ["M9", 32.0, 194.0], ["M9", 32.0, 200.0], ["M9", 32.0, 206.0], ["M9", 82.0, 44.0], ["M9", 82.0, 50.0], ["M9", 82.0, 56.0], ["M9", 82.0, 94.0], ["M9", 82.0, 100.0], ["M9", 82.0, 106.0], ["M9", 82.0, 144.0], ["M9", 82.0, 150.0], ["M9", 82.0, 156.0], ["M9", 82.0, 194.0], ["M9", 82.0, 200.0], ["M9", 82.0, 206.0], ["M9", 132.0, 44.0], ["M9", 132.0, 50.0], ["M9", 132.0, 56.0], ["M9", 132.0, 94.0], ["M9", 132.0, 100.0], ["M9", 132.0, 106.0], ["M9", 132.0, 144.0], ["M9", 132.0, 150.0], ["M9", 132.0, 156.0], ["M9", 132.0, 194.0], ["M9", 132.0, 200.0], ["M9", 132.0, 206.0], ["M9", 182.0, 44.0], ["M9", 182.0, 50.0], ["M9", 182.0, 56.0], ["M9", 182.0, 94.0], ["M9", 182.0, 100.0], ["M9", 182.0, 106.0], ["M9", 182.0, 144.0], ["M9", 182.0, 150.0], ["M9", 182.0, 156.0], ["M9", 182.0, 194.0], ["M9", 182.0, 200.0], ["M9", 182.0, 206.0], ["M9", 232.0, 44.0], ["M9", 232.0, 50.0], ["M9", 232.0, 56.0], ["M9", 232.0, 94.0], ["M9", 232.0, 100.0], ["M9", 232.0, 106.0], ["M9", 232.0, 144.0], ["M9", 232.0, 150.0], ["M9", 232.0, 156.0], ["M9", 232.0, 194.0], ["M9", 232.0, 200.0], ["M9", 232.0, 206.0], ["M9", 282.0, 44.0], ["M9", 282.0, 50.0], ["M9", 282.0, 56.0], ["M9", 282.0, 94.0], ["M9", 282.0, 100.0], ["M9", 282.0, 106.0], ["M9", 282.0, 144.0], ["M9", 282.0, 150.0], ["M9", 282.0, 156.0], ["M9", 282.0, 194.0], ["M9", 282.0, 200.0], ["M9", 282.0, 206.0], ["M9", 332.0, 44.0], ["M9", 332.0, 50.0], ["M9", 332.0, 56.0], ["M9", 332.0, 94.0], ["M9", 332.0, 100.0], ["M9", 332.0, 106.0], ["M9", 332.0, 144.0], ["M9", 332.0, 150.0], ["M9", 332.0, 156.0], ["M9", 332.0, 194.0], ["M9", 332.0, 200.0], ["M9", 332.0, 206.0], ["M9", 382.0, 44.0], ["M9", 382.0, 50.0], ["M9", 382.0, 56.0], ["M9", 382.0, 94.0], ["M9", 382.0, 100.0], ["M9", 382.0, 106.0], ["M9", 382.0, 144.0], ["M9", 382.0, 150.0], ["M9", 382.0, 156.0], ["M9", 382.0, 194.0], ["M9", 382.0, 200.0], ["M9", 382.0, 206.0], ["M9", 432.0, 44.0], ["M9", 432.0, 50.0], ["M9", 432.0, 56.0], ["M9", 432.0, 94.0], ["M9", 432.0, 100.0], ["M9", 432.0, 106.0], ["M9", 432.0, 144.0], ["M9", 432.0, 150.0], ["M9", 432.0, 156.0], ["M9", 432.0, 194.0], ["M9", 432.0, 200.0], ["M9", 432.0, 206.0], ["M9", 482.0, 44.0], ["M9", 482.0, 50.0], ["M9", 482.0, 56.0], ["M9", 482.0, 94.0], ["M9", 482.0, 100.0], ["M9", 482.0, 106.0], ["M9", 482.0, 144.0], ["M9", 482.0, 150.0], ["M9", 482.0, 156.0], ["M9", 482.0, 194.0], ["M9", 482.0, 200.0], ["M9", 482.0, 206.0], ["M9", 532.0, 44.0], ["M9", 532.0, 50.0], ["M9", 532.0, 56.0], ["M9", 532.0, 94.0], ["M9", 532.0, 100.0], ["M9", 532.0, 106.0], ["M9", 532.0, 144.0], ["M9", 532.0, 150.0], ["M9", 532.0, 156.0], ["M9", 532.0, 194.0], ["M9", 532.0, 200.0], ["M9", 532.0, 206.0], ["M9", 582.0, 44.0], ["M9", 582.0, 50.0], ["M9", 582.0, 56.0], ["M9", 582.0, 94.0], ["M9", 582.0, 100.0], ["M9", 582.0, 106.0], ["M9", 582.0, 144.0], ["M9", 582.0, 150.0], ["M9", 582.0, 156.0], ["M9", 582.0, 194.0], ["M9", 582.0, 200.0], ["M9", 582.0, 206.0], ["M9", 632.0, 44.0], ["M9", 632.0, 50.0], ["M9", 632.0, 56.0], ["M9", 632.0, 94.0], ["M9", 632.0, 100.0], ["M9", 632.0, 106.0], ["M9", 632.0, 144.0], ["M9", 632.0, 150.0], ["M9", 632.0, 156.0], ["M9", 632.0, 194.0], ["M9", 632.0, 200.0], ["M9", 632.0, 206.0], ["M9", 682.0, 44.0], ["M9", 682.0, 50.0], ["M9", 682.0, 56.0], ["M9", 682.0, 94.0], ["M9", 682.0, 100.0], ["M9", 682.0, 106.0], ["M9", 682.0, 144.0], ["M9", 682.0, 150.0], ["M9", 682.0, 156.0], ["M9", 682.0, 194.0], ["M9", 682.0, 200.0], ["M9", 682.0, 206.0]]

# Inputs that no register reads

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is 32 bits wide and word aligned, so the byte address bits are not decoded"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the slave starts an access on psel, so that an access whose setup phase falls in the last cycles of an APB reset still completes, and ends it with pready"
