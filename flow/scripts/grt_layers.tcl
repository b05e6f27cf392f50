# Cell pins are reached on M2 and M3, so the global router keeps more of them
# free and sends longer wires up. The stock 0.25 on every layer left M2 at 49%
# and M5 at 4%, and detailed routing then met 9,800 markers, most of them on M2.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# Clock layers (CLOCK_ROUTING_LAYERS, for example M6-M7) for the trunk alone.
# The router applies them to every clock net that reaches no register, and with
# the branch nets between the SRAM rows held there too it did not converge (run
# 31). The other clock nets route as signals for this stage, and
# grt_restore.tcl marks them as clocks again.
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
  set trunk_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[regexp {^(trunk_stage_[0-9]+|trunk_express_[0-9]+)_net$} [$net getName]] || [$net getName] eq "core_clk"} {
      incr trunk_nets
      continue
    }
    $net setSigType SIGNAL
    lappend ::grt_clock_nets $net
  }
  if {$trunk_nets < 2} { utl::error FLW 971 "CLOCK_ROUTING_LAYERS is set, and only $trunk_nets trunk nets were found" }
  set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
  utl::report "$trunk_nets trunk nets on $::env(CLOCK_ROUTING_LAYERS), [llength $::grt_clock_nets] other clock nets as signals"
}
