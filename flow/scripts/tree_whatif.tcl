source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# database and parasitics
set input $::env(TREE_INPUT)
foreach suffix {odb spef} {
  if {![file exists $input.$suffix]} { utl::error FLW 980 "no $input.$suffix" }
}
read_db $input.odb
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $input.spef }
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
set_propagated_clock [all_clocks]

# slack and latency report
proc report_state {label} {
  set hold_ends [llength [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  utl::report [format "whatif %s: setup %.1f ps at slow, hold %.1f ps at slow, %.1f ps at fast (%d endpoints under 0)" $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] $hold_ends]
  set latencies {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "cre_chan"} continue
    if {[string match */u_ram/clk [get_full_name $pin]]} continue
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency]} { utl::error FLW 981 "[get_full_name $pin] has no clock arrival" }
    lappend latencies [list [get_full_name $pin] $latency]
  }
  if {![llength $latencies]} { utl::error FLW 982 "no core_clk registers" }
  set latencies [lsort -real -index 1 $latencies]
  set values [lmap entry $latencies { lindex $entry 1 }]
  utl::report [format "whatif %s: %d registers, core_clk %.1f to %.1f ps, spread %.1f ps, mean %.1f ps" $label \
    [llength $values] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
  foreach entry [concat [lrange $latencies 0 2] [lrange $latencies end-2 end]] {
    utl::report [format "  %.1f ps %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

# state, then buffer removals
report_state before
foreach name [expr {[info exists ::env(TREE_REMOVE)] ? $::env(TREE_REMOVE) : {}}] {
  # one match only, because remove_buffers without a match takes every buffer
  if {[llength [get_cells -quiet $name]] != 1} { utl::error FLW 983 "no single buffer $name" }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction==output"]] -filter "direction==input"]
  remove_buffers $name
  foreach load $loads { est::estimate_parasitic_net [get_nets -of_objects $load] }
}
# repeaters at named pins
foreach name [expr {[info exists ::env(TREE_REPEATERS)] ? $::env(TREE_REPEATERS) : {}}] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { utl::error FLW 984 "no single pin $name" }
  set inst [insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [list $pin] -buffer_name whatif_ -net_name whatif_net_]
  foreach p [get_pins -of_objects $inst] { est::estimate_parasitic_net [get_nets -of_objects $p] }
}
# SDC read again, since its port budgets count from the new mean arrivals
read_sdc $::env(CRE_SDC)
set_propagated_clock [all_clocks]
report_state after
# worst paths after
foreach end [find_timing_paths -path_delay max -corner slow -slack_max 12 -group_path_count 5 -endpoint_path_count 1] {
  utl::report [format "  setup %.1f ps %s -> %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
foreach end [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 5 -endpoint_path_count 1] {
  utl::report [format "  hold %.1f ps %s -> %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
