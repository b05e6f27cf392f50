# the partitions' own crossing bounds, which the top's SDC sees only through their timing views
foreach quadrant {0 1 2 3} {
  # FIFO words, Gray pointers and reset release inside the channel
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ech_clk_$quadrant] -to [get_clocks core_clk]
  # no hold check across asynchronous clocks
  set_false_path -hold -from [get_clocks ech_clk_$quadrant] -to [get_clocks core_clk]
  # register handshakes from the ring into the channel
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks ech_clk_$quadrant]
  # no hold check across asynchronous clocks
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks ech_clk_$quadrant]
  # register handshakes from the channel back to the ring
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks ech_clk_$quadrant] -to [get_clocks ring_clk]
  # no hold check across asynchronous clocks
  set_false_path -hold -from [get_clocks ech_clk_$quadrant] -to [get_clocks ring_clk]
}
