# ============================================================================
# top.scan.sdc
# Clocks of the small top case, scan mode
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach port {0 1} {
  create_clock -name p${port}_rx_clk0 -period 6497 [get_ports p${port}_rx_clk0]
  create_clock -name p${port}_tx_clk  -period 6497 [get_ports p${port}_tx_clk]
}
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [all_clocks]
set_output_delay -clock core_clk 100 [get_ports flag]

# Pointer bits cross between unrelated clocks
set_max_delay 1000 -ignore_clock_latency -from [get_clocks p*_rx_clk0] -to [get_clocks core_clk]
# Pointer bits cross between unrelated clocks
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks p*_tx_clk]
# The clocks are unrelated, so hold across a crossing means nothing
set_false_path -hold -from [get_clocks p*_rx_clk0] -to [get_clocks core_clk]
# The clocks are unrelated, so hold across a crossing means nothing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks p*_tx_clk]
