# times in ps, capacitances in fF

# clocks
# The test controller drives scan_clk onto every clock port at once.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ech_clk ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift is selected in every scan flop and every clock gate is open
# OpenSTA passes no clock edge through a clock gate whose test enable is held at
# 1, so the flow's repair (CRE_FLOW) leaves scan_en free and sees the registers
# behind the gates. Sign-off holds it at 1 and times them.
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
set_load 4 [get_ports {q_snap_req scan_out*}]
set_load 10 [get_ports {c_data* c_kind* c_epoch* c_eos c_vld ring_o_*}]

source /opt/signoff/sdc.tcl

# Each clock's mean arrival is taken once, because every call walks all of the
# clock's registers.
foreach clock {scan_clk} {
  set outside($clock) [at_mean_arrival $clock]
}

# scan ports, with 40% of the period on each side as for the ring
set_input_delay {*}$outside(scan_clk) -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside(scan_clk) -min 0 [get_ports scan_in*]
set_output_delay {*}$outside(scan_clk) -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside(scan_clk) -min 0 [get_ports scan_out*]

# functional ports keep their budgets on scan_clk while the chains shift
set data_inputs [get_ports {q_chain* q_beat* c_rdy c_snap_rptr* c_log_rptr* ring_i_*}]
set data_outputs [get_ports {q_snap_req c_data* c_kind* c_epoch* c_eos c_vld ring_o_*}]
set_input_delay {*}$outside(scan_clk) -max 4000 $data_inputs
set_input_delay {*}$outside(scan_clk) -min 0 $data_inputs
set_output_delay {*}$outside(scan_clk) -max 4000 $data_outputs
set_output_delay {*}$outside(scan_clk) -min 0 $data_outputs

# asynchronous resets
# the reset synchronisers are not on the chains and see scan_clk at every port
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ech_rst_n ring_rst_n}]
# assertion is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports {core_rst_n ech_rst_n ring_rst_n}]
