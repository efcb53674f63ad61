# ============================================================================
# port.func.sdc
# Clocks of the small partition case
# ============================================================================

create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name rx_clk0  -period 6497 [get_ports rx_clk0]
create_clock -name tx_clk   -period 6497 [get_ports tx_clk]

# Pointer bits cross between unrelated clocks
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk0] -to [get_clocks core_clk]
# Pointer bits cross between unrelated clocks
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tx_clk]
