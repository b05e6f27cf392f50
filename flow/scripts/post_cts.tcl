# port budgets from the built tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)

# intentional clock offsets
if {[info exists ::env(SKEW_SCHEDULE)] && $::env(SKEW_SCHEDULE) ne ""} {
  source $::env(CRE_SCRIPTS)/skew_schedule.tcl
}
if {[info exists ::env(PARTITION_BALANCE)]} {
  source $::env(CRE_SCRIPTS)/partition_balance.tcl
}

estimate_parasitics -placement
# the top's chain hops need more hold buffers than repair allows by default
set repair_args {}
if {[info exists ::env(CRE_REPAIR_ARGS)]} {
  set repair_args $::env(CRE_REPAIR_ARGS)
}
# setup with every buffer, then hold with HOLD_CELLS alone
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
  repair_timing_helper -setup {*}$repair_args
  set buffers [get_lib_cells {BUF*_ASAP7_75t_* HB*_ASAP7_75t_*}]
  set_dont_use $buffers
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing_helper -hold {*}$repair_args
  unset_dont_use $buffers
  set_dont_use $::env(DONT_USE_CELLS)
} else {
  repair_timing_helper {*}$repair_args
}
# legalise and report
detailed_placement
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
