# swc_port: one SerDes port partition of the switch core, hardened once and placed eight times.
# Figures are the specification's. Partition-to-top port budgets, crossings, utilization,
# skew and insertion delay are derived and measured by the project, not here.

kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the first estimate of 25,000 cells; 34,000 are planned
                               # after the first synthesis at EB_DEPTH 6

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop; the top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0             # Gray pointer bit to its first synchroniser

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

[[timing.port]]
name = ["*rx_data*"]
modes = ["func"]
input_ns = [0.3, 2.9]          # SerDes clock-to-out from the rx clock at the pin
against = "pin"

[[timing.port]]
name = ["*tx_data*"]
modes = ["func"]
output_ns = [-0.2, 2.6]        # SerDes setup 2.6 ns, hold 0.2 ns at the tx clock pin
against = "pin"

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

# Outline fixed at RTL freeze: 168.480 x 70.200 um

[[goal]]
figure = "die_area_um2"
max = 11828
