# times in ps, capacitances in fF

# clock definitions
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# quadrant clocks
foreach quadrant {0 1 2 3} {
  create_clock -name ech_clk_$quadrant -period 1250 [get_ports ech_clk_$quadrant]
  set_clock_uncertainty -setup 40 [get_clocks ech_clk_$quadrant]
  set_clock_uncertainty -hold 8 [get_clocks ech_clk_$quadrant]
}

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ch*_chain* ch*_beat* drn_ready ring_i_* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_rst_n ring_rst_n ech_rst_n_*}]
# output loads
set_load 10 [get_ports {ch*_snap_req drn_data* drn_chan* drn_kind drn_valid ring_o_* scan_out*}]

# clock arrival procedures
source /opt/signoff/sdc.tcl

# mean clock arrivals, read once since each call walks every register
foreach clock {core_clk ech_clk_0 ech_clk_1 ech_clk_2 ech_clk_3 ring_clk} {
  set outside($clock) [at_mean_arrival $clock]
}

# quadrant interfaces
foreach quadrant {0 1 2 3} {
  set inputs [get_ports "ch${quadrant}_chain* ch${quadrant}_beat*"]
  set_input_delay {*}$outside(ech_clk_$quadrant) -max 500 $inputs
  set_input_delay {*}$outside(ech_clk_$quadrant) -min 0 $inputs
  set_output_delay {*}$outside(ech_clk_$quadrant) -max 500 [get_ports ch${quadrant}_snap_req]
  set_output_delay {*}$outside(ech_clk_$quadrant) -min 0 [get_ports ch${quadrant}_snap_req]
}

# drain port on core_clk
set drain_outputs [get_ports {drn_data* drn_chan* drn_kind drn_valid}]
set_output_delay {*}$outside(core_clk) -max 550 $drain_outputs
set_output_delay {*}$outside(core_clk) -min 0 $drain_outputs
# ready from the fabric
set_input_delay {*}$outside(core_clk) -max 500 [get_ports drn_ready]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports drn_ready]

# register ring on ring_clk
set_input_delay {*}$outside(ring_clk) -max 4000 [get_ports ring_i_*]
set_input_delay {*}$outside(ring_clk) -min 0 [get_ports ring_i_*]
set_output_delay {*}$outside(ring_clk) -max 4000 [get_ports ring_o_*]
set_output_delay {*}$outside(ring_clk) -min 0 [get_ports ring_o_*]

# scan ports
# the flow leaves scan_en free (CRE_FLOW) to repair shift hold at the functional skew
# scan_en is steady outside shift, so 100 ps is kept outside and the rest crosses the die
set scan_clocks {core_clk ech_clk_0 ech_clk_1 ech_clk_2 ech_clk_3 ring_clk}
foreach clock $scan_clocks {
  set_input_delay {*}$outside($clock) -max 100 -add_delay [get_ports scan_en]
  set_input_delay {*}$outside($clock) -min 0 -add_delay [get_ports scan_en]
}
if {[info exists ::env(CRE_FLOW)]} {
  # scan_en changes only with every clock stopped, so its setup is not timed
  set_false_path -setup -through [get_ports scan_en]
  foreach launch $scan_clocks {
    foreach capture $scan_clocks {
      if {$launch eq $capture} continue
      # no hold check across asynchronous clocks
      set_false_path -hold -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
    }
  }
} else {
  # held at 0 in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# scan chains, the top's and then each partition's
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk}
foreach quadrant {0 1 2 3} {
  lappend chain_clocks {*}[lrepeat 6 ech_clk_$quadrant] core_clk ring_clk
}
# per-chain port delays
for {set chain 0} {$chain < 40} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set budget [expr {$clock eq "ring_clk" ? 4000 : 500}]
  set_input_delay {*}$outside($clock) -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside($clock) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside($clock) -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside($clock) -min 0 [get_ports "scan_out\[$chain\]"]
}

# clock crossings
# the flow (CRE_FLOW) keeps hold on these crossings and repairs it, because in shift they
# meet on scan_clk
set crossing_hold [info exists ::env(CRE_FLOW)]
# ech_clk to core_clk crosses inside the partitions only
foreach quadrant {0 1 2 3} {
  # read pointers into the channel, Gray and queue
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ech_clk_$quadrant]
  # no hold check across asynchronous clocks
  if {!$crossing_hold} { set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ech_clk_$quadrant] }
}
# register handshakes from the ring into core_clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
if {!$crossing_hold} { set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] }
# register handshakes from core_clk back to the ring
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
if {!$crossing_hold} { set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] }

# asynchronous resets
# core_rst_n and each ech_rst_n_N reach core_clk synchronisers here and in the partitions
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ech_rst_n_*}]
# assertion is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports {core_rst_n ech_rst_n_*}]
# ring_rst_n reaches only ring_clk synchronisers
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# assertion is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports ring_rst_n]
