# Tonasket-CRE top level (cre_top): the specification's limits.
# Source: the statement of work, sections "Scope", "Clocks and modes", "Floorplan" and "Targets".
kind = "block"
kit = "asap7"
cells = 30000                    # ceiling: twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                # this level's share of the 3% static drop per rail; each partition has 1.0

[power]
macro_mw.fakeram_256x64 = 4.0    # each 256x64 snapshot bank at full rate
macro_mw.fakeram7_128x64 = 2.5   # each 128x64 log bank at full rate

[routing]
top_layer = "M7"                 # the top routes on M1 to M7
top_supply_layer = "M7"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0                  # 1.0 GHz
uncertainty_ns = [0.008, 0.030]  # hold 8 ps, setup 30 ps

[[timing.clock]]
name = ["ech_clk_0", "ech_clk_1", "ech_clk_2", "ech_clk_3"]
modes = ["func"]
period_ns = 1.25                 # 800 MHz, one per quadrant
uncertainty_ns = [0.008, 0.040]  # hold 8 ps, setup 40 ps

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0                 # 100 MHz
uncertainty_ns = [0.008, 0.300]  # hold 8 ps, setup 300 ps

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0                 # 100 MHz, scan shift only
uncertainty_ns = [0.008, 0.0]    # hold 8 ps; no setup figure is given for scan_clk

# Chain and input ports: 500 ps input delay on their quadrant's ech_clk, from the adjacent quadrant.
[[timing.port]]
name = ["ch*_chain*", "ch*_beat*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# Drain: data and valid 550 ps output delay; ready 500 ps input delay (the memory fabric is far).
[[timing.port]]
name = ["drn_data", "drn_chan", "drn_kind", "drn_valid"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["drn_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]

# Register ring: 4.0 ns input and output delay on ring_clk.
[[timing.port]]
name = ["ring_i_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_o_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Throughput: all four channels at full rate lose nothing (workload run, FIGURE full_rate_lost),
# and the drain delivers one 128-bit word per core cycle while it holds a backlog and drn_ready is high
# (workload run, FIGURE drain_words_per_cycle).
[[goal]]
figure = "bench_full_rate_lost"
max = 0

[[goal]]
figure = "bench_drain_words_per_cycle"
min = 1.0

# Outline frozen at RTL freeze: 541.08 x 90.18 um, a 6:1 strip at 52% starting utilization of the top.
[[goal]]
figure = "die_area_um2"
max = 48794.6
