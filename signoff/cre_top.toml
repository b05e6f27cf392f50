include = "signoff/cre_top.limits.toml"
design = "designs/cre_top.json"

[vars]
chan_views = "build/flow/cre_chan/results"

[files]
synth = "build/flow/cre_top/results/1_2_yosys.v"
odb = "build/flow/cre_top/results/6_final.odb"
gds = "build/flow/cre_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "cre_chan"
lef = "$chan_views/cre_chan.lef"
gds = "$chan_views/6_final.gds"
lib = { slow = "$chan_views/cre_chan_slow.lib", typical = "$chan_views/cre_chan_typical.lib", fast = "$chan_views/cre_chan_fast.lib" }

# The quadrant's snapshot request, symmetric to its inputs.
[[timing.port]]
name = ["ch*_snap_req"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = ["ch*_chain*", "ch*_beat*", "drn_ready", "ring_i_*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["drn_data*", "drn_chan*", "drn_kind", "drn_valid", "ring_o_*"]
load_ff = 10

[[timing.port]]
name = ["core_clk", "ring_clk", "ech_clk_*"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["core_rst_n", "ring_rst_n", "ech_rst_n_*"]
driver = "BUFx4_ASAP7_75t_R"

# Scan ports in functional mode, on the clock of their chain.
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.1]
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
load_ff = 10

# Shift mode: every data port on scan_clk with 40% of the period outside.
[[timing.port]]
name = ["scan_in*", "ch*_chain*", "ch*_beat*", "drn_ready", "ring_i_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*", "ch*_snap_req", "drn_data*", "drn_chan*", "drn_kind", "drn_valid", "ring_o_*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops at floorplan and are stitched by location after global placement"
