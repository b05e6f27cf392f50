# clock nets that routed as signals (grt_layers.tcl) are clocks again
if {[info exists ::grt_clock_nets]} {
  foreach net $::grt_clock_nets { $net setSigType CLOCK }
}
source $::env(CRE_SCRIPTS)/clock_report.tcl
