# times in ps, capacitances in fF

# clocks
# one scan clock per port, because sign-off takes a source latency only on a clock
# the latencies are the later arrivals through the top's trees, which its flat timing checks
# the top delivered core_clk up to 261.1, 221.4 and 200.3 ps and ring_clk up to 343.7, 271.2
# and 231.5 ps after ech_clk at SS, TT and FF (run 35, before its ECO): its trunk's wires slow
# down less than its cells from FF to SS, so each budget keeps at least 13 ps above them
array set core_lateness {SS 275 TT 235 FF 215}
array set ring_lateness {SS 370 TT 290 FF 245}
# corner from the environment
set corner SS
foreach name {SIGNOFF_CORNER CRE_CORNER} {
  if {[info exists ::env($name)]} { set corner $::env($name) }
}
# clock definitions
create_clock -name scan_clk -period 10000 [get_ports ech_clk]
create_clock -name scan_clk_core -period 10000 [get_ports core_clk]
create_clock -name scan_clk_ring -period 10000 [get_ports ring_clk]
set_clock_latency -source $core_lateness($corner) [get_clocks scan_clk_core]
set_clock_latency -source $ring_lateness($corner) [get_clocks scan_clk_ring]
# scan uncertainty
set_clock_uncertainty -setup 300 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# shift selected, every clock gate open
# the flow (CRE_FLOW) leaves scan_en free, because OpenSTA passes no clock edge through a
# clock gate whose test enable is held at 1
if {![info exists ::env(CRE_FLOW)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
if {![info exists ::cre_abstract] || !$::cre_abstract} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk ech_clk ring_clk}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {q_chain* q_beat* c_rdy c_snap_rptr* c_log_rptr* ring_i_* scan_in*}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n ech_rst_n ring_rst_n}]
}
# output loads
set_load 4 [get_ports {q_snap_req scan_out*}]
set_load 10 [get_ports {c_data* c_kind* c_epoch* c_eos c_vld ring_o_*}]

# clock arrival procedures
source /opt/signoff/sdc.tcl

# mean clock arrivals, read once since each call walks every register
foreach clock {scan_clk scan_clk_core scan_clk_ring} {
  set outside($clock) [at_mean_arrival $clock]
}

# ports on their side's clock
set quadrant_side [get_ports {q_chain* q_beat* q_snap_req scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set core_side [get_ports {c_* scan_in[6] scan_out[6]}]
set ring_side [get_ports {ring_i_* ring_o_* scan_in[7] scan_out[7]}]
# delays per side
foreach {clock ports} [list scan_clk $quadrant_side scan_clk_core $core_side scan_clk_ring $ring_side] {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  set_input_delay {*}$outside($clock) -max 4000 $inputs
  set_input_delay {*}$outside($clock) -min 0 $inputs
  set_output_delay {*}$outside($clock) -max 4000 $outputs
  set_output_delay {*}$outside($clock) -min 0 $outputs
}

# asynchronous resets
# the reset synchronisers are not on the chains and see scan_clk at every port
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ech_rst_n ring_rst_n}]
# assertion is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports {core_rst_n ech_rst_n ring_rst_n}]
