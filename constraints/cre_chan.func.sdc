# times in ps, capacitances in fF

# clock definitions
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# quadrant clock
create_clock -name ech_clk -period 1250 [get_ports ech_clk]
set_clock_uncertainty -setup 40 [get_clocks ech_clk]
set_clock_uncertainty -hold 8 [get_clocks ech_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# the timing views are written with cre_abstract set, because write_timing_model would
# count the port driver into every arc
if {![info exists ::cre_abstract] || !$::cre_abstract} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk ech_clk ring_clk}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {q_chain* q_beat* c_rdy c_snap_rptr* c_log_rptr* ring_i_* scan_en scan_in*}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n ech_rst_n ring_rst_n}]
}
# output loads
set_load 4 [get_ports {q_snap_req scan_out*}]
set_load 10 [get_ports {c_data* c_kind* c_epoch* c_eos c_vld ring_o_*}]

# clock arrival procedures
source /opt/signoff/sdc.tcl

# mean clock arrivals, read once since each call walks every register
foreach clock {core_clk ech_clk ring_clk} {
  set outside($clock) [at_mean_arrival $clock]
}

# quadrant interface on ech_clk
# 560 ps is the top's 500 ps plus 60 ps for its port buffer and route to the partition edge
set quadrant_inputs [get_ports {q_chain* q_beat*}]
set_input_delay {*}$outside(ech_clk) -max 560 $quadrant_inputs
set_input_delay {*}$outside(ech_clk) -min 0 $quadrant_inputs
# the top clocks ech_clk straight to this pin, so q_snap_req's 560 ps count from the pin: the
# budget adds this level's latest mean register arrival of any corner loaded (run 37)
set ech_mean 0.0
foreach {corner seconds} [lindex [::clock_arrival::measure ech_clk] 2] {
  set ech_mean [expr {max($ech_mean, [sta::time_sta_ui $seconds])}]
}
set_output_delay {*}$outside(ech_clk) -max [expr {560 + $ech_mean}] [get_ports q_snap_req]
set_output_delay {*}$outside(ech_clk) -min 0 [get_ports q_snap_req]

# core side on core_clk, with 650 ps kept by the top for its wires to the ingress and scheduler
# the queue read pointers reach only ech_clk synchronisers and take the crossing bound below
set core_inputs [get_ports {c_rdy c_snap_rptr* c_log_rptr*}]
set core_outputs [get_ports {c_data* c_kind* c_epoch* c_eos c_vld}]
set_input_delay {*}$outside(core_clk) -max 650 $core_inputs
set_input_delay {*}$outside(core_clk) -min 0 $core_inputs
set_output_delay {*}$outside(core_clk) -max 650 $core_outputs
set_output_delay {*}$outside(core_clk) -min 0 $core_outputs

# register ring on ring_clk
set_input_delay {*}$outside(ring_clk) -max 4000 [get_ports ring_i_*]
set_input_delay {*}$outside(ring_clk) -min 0 [get_ports ring_i_*]
set_output_delay {*}$outside(ring_clk) -max 4000 [get_ports ring_o_*]
set_output_delay {*}$outside(ring_clk) -min 0 [get_ports ring_o_*]

# scan ports
# the flow leaves scan_en free (CRE_FLOW) to repair shift hold at the functional skew
# 450 ps is the top's 100 ps plus 350 ps for its route to the far partitions
foreach clock {core_clk ech_clk ring_clk} {
  set_input_delay {*}$outside($clock) -max 450 -add_delay [get_ports scan_en]
  set_input_delay {*}$outside($clock) -min 0 -add_delay [get_ports scan_en]
}
if {[info exists ::env(CRE_FLOW)]} {
  # scan_en changes only with every clock stopped, so its setup is not timed
  set_false_path -setup -through [get_ports scan_en]
} else {
  # held at 0 in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# scan chains by clock
set ech_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set ech_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
# ech chains
set_input_delay {*}$outside(ech_clk) -max 500 $ech_scan_in
set_input_delay {*}$outside(ech_clk) -min 0 $ech_scan_in
set_output_delay {*}$outside(ech_clk) -max 500 $ech_scan_out
set_output_delay {*}$outside(ech_clk) -min 0 $ech_scan_out
# core_clk chain
set_input_delay {*}$outside(core_clk) -max 500 [get_ports {scan_in[6]}]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside(core_clk) -max 500 [get_ports {scan_out[6]}]
set_output_delay {*}$outside(core_clk) -min 0 [get_ports {scan_out[6]}]
# ring_clk chain
set_input_delay {*}$outside(ring_clk) -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside(ring_clk) -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside(ring_clk) -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside(ring_clk) -min 0 [get_ports {scan_out[7]}]

# clock crossings
# FIFO words and the Gray write pointer, qualified by the pointer's synchroniser
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ech_clk] -to [get_clocks core_clk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks ech_clk] -to [get_clocks core_clk]
# read pointers (Gray and the top's queue pointers) and reset release into ech_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ech_clk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ech_clk]
# register handshakes from the ring into ech_clk
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks ech_clk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks ech_clk]
# register handshakes from ech_clk back to the ring
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ech_clk] -to [get_clocks ring_clk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks ech_clk] -to [get_clocks ring_clk]
# register handshakes from the ring into core_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# register handshakes from core_clk back to the ring
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# asynchronous resets
# core_rst_n and ech_rst_n both reach the core and ech synchronisers
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ech_rst_n}]
# assertion is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports {core_rst_n ech_rst_n}]
# ring_rst_n reaches only the ring synchroniser
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# assertion is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports ring_rst_n]
