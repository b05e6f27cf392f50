# more M2 and M3 kept free for pin access, because the stock 0.25 left M2 at 49% and
# detailed routing met 9,800 markers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# clock layers (CLOCK_ROUTING_LAYERS) for the trunk alone
# the other clock nets route as signals here, because with the SRAM branch nets held on
# those layers the router did not converge (run 31)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
  # an ECO round may find no tree net left to turn (run 35, the top's second round)
  set ::grt_clock_nets {}
  set trunk_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[regexp {^(trunk_stage_[0-9]+|trunk_express_[0-9]+)_net$} [$net getName]] || [$net getName] eq "core_clk"} {
      incr trunk_nets
      continue
    }
    # an ECO's long critical wires pass as clock nets to get these layers
    if {[info exists ::eco_upper_nets] && $net in $::eco_upper_nets} continue
    $net setSigType SIGNAL
    lappend ::grt_clock_nets $net
  }
  if {$trunk_nets < 2} { utl::error FLW 971 "CLOCK_ROUTING_LAYERS is set, and only $trunk_nets trunk nets were found" }
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
  utl::report "$trunk_nets trunk nets on $::env(CLOCK_ROUTING_LAYERS), [llength $::grt_clock_nets] other clock nets as signals"
}
