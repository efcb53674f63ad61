# swc_top: the switch core top level, with the SRAMs, crossbars, bank scheduler,
# queue manager and APB registers, and the eight swc_port partitions as hardened blocks.
# Figures are the specification's. Utilisation, skew, insertion delay and flat timing
# across the levels are measured by the project's own scripts.

kind = "block"
kit = "asap7"
cells = 150000                 # ceiling: twice the 75,000 cells planned for the top's own logic
                               # after the first synthesis (the first estimate was 16,000)

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop; each partition holds 1.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.0

[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_64x64 = 0.8

# Functional mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*rx_clk*"]
modes = ["func"]
period_ns = 6.497              # 153.9 MHz + 100 ppm
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["*tx_clk*"]
modes = ["func"]
period_ns = 6.497
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["*rx_data*"]
modes = ["func"]
input_ns = [0.3, 2.9]
against = "pin"

[[timing.port]]
name = ["*tx_data*"]
modes = ["func"]
output_ns = [-0.2, 2.6]
against = "pin"

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]          # 5.0 ns budget; an input may change at the clock edge, so hold is checked from 0
output_ns = [0.0, 5.0]         # 5.0 ns budget; the receiving register's hold is taken as 0

# Scan shift mode

[[timing.clock]]
name = ["core_clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*rx_clk*", "*tx_clk*"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Throughput: packet words delivered per packet word offered at full load

[[goal]]
figure = "bench_line_rate_pct"
min = 99.0

# Outline fixed at RTL freeze: 707.184 x 244.080 um

[[goal]]
figure = "die_area_um2"
max = 172610
