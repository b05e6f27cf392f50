source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/$::env(MODE_INPUT)
source $::env(LAYER_PARASITICS_FILE)

# parasitics before the SDC, whose port budgets read the clock arrivals
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# HB delay cells allowed for hold, since they give about twice a BUFx2's delay for the
# area and the first synchroniser stages need 250 to 380 ps each in shift
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
utl::report "hold repair against [file tail $::env(MODE_SDC)]"
report_worst_slack -min

# func cones kept
# the shift repair put a 160 ps buffer on the reset that gates q_snap_req, whose func budget
# the top sets from this pin (run 37)
source $::env(CRE_SCRIPTS)/port_cone.tcl
set kept [expr {[string match *shift* [file tail $::env(MODE_SDC)]] ? [keep_port_cones] : {}}]

# hold repair and legalise
repair_timing_helper -hold
foreach net $kept { $net setDoNotTouch 0 }
detailed_placement
source $::env(CRE_SCRIPTS)/global_connect.tcl
check_placement

# slack after repair
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_cts.odb
