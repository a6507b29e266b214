# Clock tree targets in ps, latencies at the slow corner, spreads at every corner

# lane clocks, from the partition's laneL_clk pin
# The capture flops get their own short branch, so that data minus clock at
# them stays inside the tap PHY window. The rest of the lane domain may be
# later, and the capture-to-descrambler paths take the difference as skew.
set lane_capture_latency_min 100
set lane_capture_latency_max 150
set lane_capture_spread_max 60
set lane_partition_insertion_max 320

# lane clocks, from the top's laneN_clk port
# The south port-buffer strip drives data and clock alike. Its latency is
# what the 350 ps leaves above the partition's 320 ps, and its mismatch is
# what the partition's lane window gives up on each side.
set lane_insertion_max 350
set lane_strip_latency_max 30
set lane_strip_mismatch_max 20

# core_clk, flat from the top's root
set core_insertion_max 600
set core_skew_max 100

# core_clk inside one partition, from its core_clk pin
# The four root delay cells behind the pin, which line the core registers up
# with the lane trees in shift, take about 80 ps of it.
set core_partition_insertion_max 280
set core_partition_skew_max 50
