include = "signoff/cre_top.limits.toml"
design = "designs/cre_top.json"
# the top holds four partitions and twelve banks: twice the tools' time-outs
patience = 2

# -D stage=3_place runs the logic checks on the placed database before routing
[vars]
chan_views = "build/flow/cre_chan/results"
stage = "6_final"

[files]
synth = "build/flow/cre_top/results/1_2_yosys.v"
odb = "build/flow/cre_top/results/$stage.odb"
gds = "build/flow/cre_top/results/6_final.gds"

# The chip's M8 and M9 supply mesh lands on every fourth M7 strap of each rail,
# 43.2 um apart, in two rows at 22.5 and 67.5 um.
[power]
sources.VDD = [
  ["M7", 3.212, 22.5], ["M7", 3.212, 67.5], ["M7", 46.412, 22.5], ["M7", 46.412, 67.5],
  ["M7", 89.612, 22.5], ["M7", 89.612, 67.5], ["M7", 132.812, 22.5], ["M7", 132.812, 67.5],
  ["M7", 176.012, 22.5], ["M7", 176.012, 67.5], ["M7", 219.212, 22.5], ["M7", 219.212, 67.5],
  ["M7", 262.412, 22.5], ["M7", 262.412, 67.5], ["M7", 305.612, 22.5], ["M7", 305.612, 67.5],
  ["M7", 348.812, 22.5], ["M7", 348.812, 67.5], ["M7", 392.012, 22.5], ["M7", 392.012, 67.5],
  ["M7", 435.212, 22.5], ["M7", 435.212, 67.5], ["M7", 478.412, 22.5], ["M7", 478.412, 67.5],
  ["M7", 521.612, 22.5], ["M7", 521.612, 67.5],
]
sources.VSS = [
  ["M7", 2.54, 22.5], ["M7", 2.54, 67.5], ["M7", 45.74, 22.5], ["M7", 45.74, 67.5],
  ["M7", 88.94, 22.5], ["M7", 88.94, 67.5], ["M7", 132.14, 22.5], ["M7", 132.14, 67.5],
  ["M7", 175.34, 22.5], ["M7", 175.34, 67.5], ["M7", 218.54, 22.5], ["M7", 218.54, 67.5],
  ["M7", 261.74, 22.5], ["M7", 261.74, 67.5], ["M7", 304.94, 22.5], ["M7", 304.94, 67.5],
  ["M7", 348.14, 22.5], ["M7", 348.14, 67.5], ["M7", 391.34, 22.5], ["M7", 391.34, 67.5],
  ["M7", 434.54, 22.5], ["M7", 434.54, 67.5], ["M7", 477.74, 22.5], ["M7", 477.74, 67.5],
  ["M7", 520.94, 22.5], ["M7", 520.94, 67.5],
]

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

# Clock-domain crossings. Every one is bounded in the SDC by set_max_delay at the
# smaller period of its two clocks.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_hs.req", "u_regs.u_hs.ack"]
reason = "four-phase request and acknowledge of the register handshake between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_hs.req_write", "u_regs.u_hs.req_addr", "u_regs.u_hs.ack_rdata"]
reason = "handshake data is held while the request is high. core_clk captures it through a clock gate enabled from u_req_sync, and the ring captures the read data when u_ack_sync rises."

[[crossing]]
scheme = "other"
from = ["g_ingress[*].u_ingress.c_snap_rptr", "g_ingress[*].u_ingress.c_log_rptr"]
to = ["u_ch*.c_snap_rptr", "u_ch*.c_log_rptr"]
reason = "queue read pointers in Gray code from core_clk registers, synchronised into ech_clk inside the partition by u_snap_ctl.u_rptr_sync and u_rpack.u_rptr_sync, which the partition's own crossing check verifies"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ech_rst_n_0", "ech_rst_n_1", "ech_rst_n_2", "ech_rst_n_3", "ring_rst_n"]
to = ["u_ch*.core_rst_n", "u_ch*.ech_rst_n", "u_ch*.ring_rst_n"]
modes = ["func"]
reason = "the raw resets go on to the partitions, which synchronise them on their own clocks and are verified at their own level"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ech_rst_n_0", "ech_rst_n_1", "ech_rst_n_2", "ech_rst_n_3", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously through DFFASRHQNx1 two-flop synchronisers and released on each domain's own clock, and a quadrant reset also clears its channel's core-side state"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ech_rst_n_0", "ech_rst_n_1", "ech_rst_n_2", "ech_rst_n_3", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronisers see scan_clk at every clock port, and they stay off the chains with no scan path around them"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is held at 0 in functional operation and changes only while the test controller has the clocks stopped"

