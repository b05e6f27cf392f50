include = "signoff/cre_chan.limits.toml"
design = "designs/cre_chan.json"

[files]
synth = "build/flow/cre_chan/results/1_2_yosys.v"
odb = "build/flow/cre_chan/results/6_final.odb"
gds = "build/flow/cre_chan/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_chan.shift.sdc"]

# Partition budgets, derived from the top's in the plan's floorplan.
# Quadrant ports: the top's 500 ps from the quadrant plus 60 ps for its port buffer and route.
[[timing.port]]
name = ["q_chain*", "q_beat*"]
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["q_snap_req"]
modes = ["func"]
output_ns = [0.0, 0.56]
load_ff = 4

# Core side: register to register through the top, which keeps 650 ps of the period.
[[timing.port]]
name = ["c_data*", "c_kind*", "c_epoch*", "c_eos", "c_vld"]
modes = ["func"]
output_ns = [0.0, 0.65]
load_ff = 10

[[timing.port]]
name = ["c_rdy", "c_snap_rptr*", "c_log_rptr*"]
modes = ["func"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"

# Clocks and resets come from the top's buffers.
[[timing.port]]
name = ["core_clk", "ech_clk", "ring_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["core_rst_n", "ech_rst_n", "ring_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

# Ring: the top's 4.0 ns at every stop.
[[timing.port]]
name = ["ring_i_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["ring_o_*"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10

# Scan ports in functional mode, on the clock of their chain.
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 4

# Shift mode: every data port on scan_clk with 40% of the period outside.
[[timing.port]]
name = ["scan_in*", "q_chain*", "q_beat*", "c_rdy", "c_snap_rptr*", "c_log_rptr*", "ring_i_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*", "q_snap_req", "c_data*", "c_kind*", "c_epoch*", "c_eos", "c_vld", "ring_o_*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4

# Scan flops, chains and their ports are added by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops at floorplan and are stitched by location after global placement"
