# port budgets count from the built tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)

if {[info exists ::env(SKEW_SCHEDULE)] && $::env(SKEW_SCHEDULE) ne ""} {
  source $::env(CRE_SCRIPTS)/skew_schedule.tcl
}
if {[info exists ::env(PARTITION_BALANCE)]} {
  source $::env(CRE_SCRIPTS)/partition_balance.tcl
}

estimate_parasitics -placement
# the top's chain hops need more hold buffers than repair allows by default
if {[info exists ::env(CRE_REPAIR_ARGS)]} {
  repair_timing_helper {*}$::env(CRE_REPAIR_ARGS)
} else {
  repair_timing_helper
}
detailed_placement
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
