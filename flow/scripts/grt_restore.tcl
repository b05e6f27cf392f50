# clock nets back to clocks
if {[info exists ::grt_clock_nets]} {
  foreach net $::grt_clock_nets { $net setSigType CLOCK }
}
# clock report
source $::env(CRE_SCRIPTS)/clock_report.tcl
