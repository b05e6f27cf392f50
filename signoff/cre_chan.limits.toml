# Tonasket-CRE channel partition (cre_chan): the specification's limits.
# Source: the statement of work, sections "Clocks and modes", "Floorplan" and "Targets".
# Port budgets of the partition follow from the top's and are set by the project's own configuration.
kind = "block"
kit = "asap7"
cells = 42000                    # ceiling: twice the planned 21,000 cells of one partition

[limits]
ir_drop_pct = 1.0                # this level's share of the 3% static drop per rail; the top has 2.0

[routing]
top_layer = "M5"                 # partitions route on M1 to M5
top_supply_layer = "M5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0                  # 1.0 GHz
uncertainty_ns = [0.008, 0.030]  # hold 8 ps, setup 30 ps

[[timing.clock]]
name = ["ech_clk"]
modes = ["func"]
period_ns = 1.25                 # 800 MHz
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

# Outline frozen at RTL freeze: 173.232 x 38.88 um, from 58% starting utilization on the synthesised area.
[[goal]]
figure = "die_area_um2"
max = 6735.27
