# times in ps, capacitances in fF

# clocks
# scan_clk on every clock port at once
create_clock -name scan_clk -period 10000 [get_ports {core_clk ring_clk ech_clk_*}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
# the SRAMs have only a typical view, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk ech_clk_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ch*_chain* ch*_beat* drn_ready ring_i_* scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n ring_rst_n ech_rst_n_*}]
# output loads
set_load 10 [get_ports {ch*_snap_req drn_data* drn_chan* drn_kind drn_valid ring_o_* scan_out*}]

# clock arrival procedures
source /opt/signoff/sdc.tcl

# mean clock arrivals, read once since each call walks every register
foreach clock {scan_clk} {
  set outside($clock) [at_mean_arrival $clock]
}

# scan ports
set_input_delay {*}$outside(scan_clk) -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside(scan_clk) -min 0 [get_ports scan_in*]
set_output_delay {*}$outside(scan_clk) -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside(scan_clk) -min 0 [get_ports scan_out*]

# functional ports on scan_clk
set data_inputs [get_ports {ch*_chain* ch*_beat* drn_ready ring_i_*}]
set data_outputs [get_ports {ch*_snap_req drn_data* drn_chan* drn_kind drn_valid ring_o_*}]
set_input_delay {*}$outside(scan_clk) -max 4000 $data_inputs
set_input_delay {*}$outside(scan_clk) -min 0 $data_inputs
set_output_delay {*}$outside(scan_clk) -max 4000 $data_outputs
set_output_delay {*}$outside(scan_clk) -min 0 $data_outputs

# asynchronous resets
# the reset synchronisers are not on the chains and see scan_clk at every port
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n ech_rst_n_*}]
# assertion is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n ech_rst_n_*}]
