source $::env(CRE_SCRIPTS)/grt_layers.tcl

# legalisation reach after the global-route repair
# repair_design puts repeaters on routes over the partitions, and the stock reach of 100
# rows (27 um) ends inside a partition and its keep-out, 43 um tall (run 38, DPL-0036)
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    ::stock_detailed_placement -max_displacement $::env(GRT_DPL_DISPLACEMENT) {*}$args
  }
}
