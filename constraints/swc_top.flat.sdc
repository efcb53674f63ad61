# ============================================================================
# swc_top.flat.sdc
# Partition exceptions for flat timing of the top
# ============================================================================

# The top's mode constraints see each partition through its timing view,
# so flat timing across both levels adds the partitions' own exceptions
# here, on the top's clock names. Port n's lane and transmit clocks are
# p<n>_rx_clk0 to p<n>_rx_clk3 and p<n>_tx_clk. These read the same in
# both modes.

# ----------------------------------------------------------------------------
# Lane and transmit crossings inside each partition
# ----------------------------------------------------------------------------

foreach port {0 1 2 3 4 5 6 7} {
  set lane_clocks [get_clocks "p${port}_rx_clk* p${port}_tx_clk"]

  # Gray pointers, resets and held FIFO words into the core are bounded by the Gray pointer budget
  set_max_delay 1000 -ignore_clock_latency -from $lane_clocks -to [get_clocks core_clk]
  # Gray pointers, resets and held FIFO words out of the core are bounded by the Gray pointer budget
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clocks
  # The lane clocks are asynchronous to the core, so hold across the crossing means nothing
  set_false_path -hold -from $lane_clocks -to [get_clocks core_clk]
  # The lane clocks are asynchronous to the core, so hold across the crossing means nothing
  set_false_path -hold -from [get_clocks core_clk] -to $lane_clocks
}

# ----------------------------------------------------------------------------
# Lane and transmit resets
# ----------------------------------------------------------------------------

set lane_resets [get_ports {p*_rx_rst_n* p*_tx_rst_n}]

# Lane and transmit reset pins enter the partitions' two-stage synchronizers, so only the wire to the first stage is bounded
set_max_delay 1000 -ignore_clock_latency -from $lane_resets
# Reset pins have no clock, so a hold check on them means nothing
set_false_path -hold -from $lane_resets
