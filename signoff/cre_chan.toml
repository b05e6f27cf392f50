include = "signoff/cre_chan.limits.toml"
design = "designs/cre_chan.json"

# -D stage=3_place runs the logic checks on the placed database before routing
[vars]
stage = "6_final"

[files]
synth = "build/flow/cre_chan/results/1_2_yosys.v"
odb = "build/flow/cre_chan/results/$stage.odb"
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

# scan_clk as it reaches the core_clk and ring_clk pins in shift, later than
# ech_clk by the shift SDC's budgets, with scan_clk's own limits
[[timing.clock]]
name = ["scan_clk_core", "scan_clk_ring"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.0]

# Scan flops, chains and their ports are added by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops at floorplan and are stitched by location after global placement"

# Clock-domain crossings. Every one is bounded in the SDC by set_max_delay at the
# smaller period of its two clocks.
[[crossing]]
scheme = "synchroniser"
from = ["u_xfifo.wr_gray", "u_xfifo.rd_gray", "u_xfifo.wr_pos[3]"]
reason = "FIFO pointers in Gray code over 2N codes, so every step, the wrap included, changes one bit. The Gray pointer's top bit equals the binary one, and synthesis keeps u_xfifo.wr_pos[3] for both."

[[crossing]]
scheme = "qualified"
from = ["u_xfifo.g_entry*.word"]
reason = "a FIFO entry is written before the write pointer that covers it, and is read only after that pointer has passed u_xfifo.u_wr_gray_sync"

[[crossing]]
scheme = "synchroniser"
from = ["c_snap_rptr", "c_log_rptr"]
reason = "the top's queue read pointers, Gray code from core_clk registers, synchronised into ech_clk by u_snap_ctl.u_rptr_sync and u_rpack.u_rptr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core_hs.req", "u_regs.u_ech_hs.req", "u_regs.u_core_hs.ack", "u_regs.u_ech_hs.ack"]
reason = "four-phase request and acknowledge of the register handshakes between ring_clk and the core and ech domains"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_*_hs.req_write", "u_regs.u_*_hs.req_addr", "u_regs.u_*_hs.req_wdata", "u_regs.u_*_hs.ack_rdata", "u_regs.u_*_hs.ack_ok", "u_regs.u_*_hs.req_nop"]
reason = "the request data are loaded only while no request is raised, and stay unchanged from before the request rises until the target's acknowledge reaches the ring side, also after a time-out. A ring reset sets req_nop, and no access is loaded until the target has answered one more rise of the request over the same data, so a capture that the target makes late from its synchroniser takes the same data. req_nop itself changes at the reset while a request may be in flight, and the target uses it one cycle after the capture, as its performing stage. The target captures them through a clock gate enabled from u_req_sync. The read data and ack_ok are held from before the acknowledge rises until the request falls. The ring takes ack_ok into one register while u_ack_sync is high, and the read data a cycle later."

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_ech_sync.u_stage2"]
reason = "the synchronised ech_clk reset, brought to core_clk by u_reset.u_ech_to_core so that the FIFO's read side opens only after its write side has been reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ech_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously through DFFASRHQNx1 two-flop synchronisers and released on each domain's own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ech_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift the reset synchronisers see scan_clk at every clock port, and they stay off the chains with no scan path around them"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is held at 0 in functional operation and changes only while the test controller has the clocks stopped"


# the partition alone, with the core side stalled and the queue read pointers driven directly
[[extra_bench]]
top = "chan_tb"
files = ["tb/cre_tb_pkg.sv", "tests/bench/chan_tb.sv"]
plusargs = ["+test=snap_queue", "+test=snap_room", "+test=overflow", "+test=idle_full", "+test=pad_epoch", "+test=long_defer"]
