source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc
source $::env(CRE_SCRIPTS)/top_pre_cts.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)

# tree by kind
set kind $::env(TREE_KIND)
if {$kind eq "stock"} {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)
} elseif {$kind eq "trunk"} {
  source $::env(CRE_SCRIPTS)/top_trunk.tcl
  detailed_placement

  # ring_clk on the tree builder
  set ring_nets [list ring_clk]
  foreach iterm [[[ord::get_db_block] findNet ring_clk] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend ring_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
  clock_tree_synthesis -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) -clk_nets $ring_nets
  detailed_placement
  source $::env(CRE_SCRIPTS)/top_trunk_balance.tcl
} else {
  utl::error FLW 993 "TREE_KIND must be stock or trunk"
}
detailed_placement

# balance unit of a register
proc clock_path {pin} {
  set path {}
  while {1} {
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} { set driver $candidate }
    }
    if {$driver eq ""} break
    set inst [$driver instance]
    lappend path $inst
    set pin ""
    foreach candidate [get_pins -of_objects $inst] {
      if {[get_property $candidate direction] ne "input"} continue
      if {$pin eq "" || [get_property $candidate is_clock]} { set pin $candidate }
    }
  }
  return $path
}

# latency per wire layer
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::clock_tree_built 1
foreach layer {M5 M7} {
  set_wire_rc -clock -layer $layer
  estimate_parasitics -placement
  read_sdc $::env(CRE_SDC)
  set_propagated_clock [all_clocks]
  set latencies {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "cre_chan"} continue
    if {[string match */u_ram/clk [get_full_name $pin]]} continue
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency]} { utl::error FLW 994 "[get_full_name $pin] has no clock arrival" }
    lappend latencies [list $pin $latency]
  }
  set latencies [lsort -real -index 1 $latencies]
  set values [lmap entry $latencies { lindex $entry 1 }]
  utl::report [format "trial %s %s: %d registers, core_clk %.1f to %.1f ps, mean %.1f ps" $kind $layer \
    [llength $values] [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]

  # group by balance unit
  set units {}
  foreach entry $latencies {
    set path [clock_path [lindex $entry 0]]
    set unit [lindex $path 0]
    foreach inst $path {
      if {[string match ICG* [get_property $inst ref_name]]} { set unit $inst }
    }
    dict lappend units [get_full_name $unit] [lindex $entry 1]
  }
  set spread 0.0
  set latest {}
  dict for {unit values} $units {
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
    lappend latest [list $unit [tcl::mathfunc::max {*}$values]]
  }
  utl::report [format "trial %s %s: %d balance units, widest %.1f ps" $kind $layer [dict size $units] $spread]
  foreach entry [lrange [lsort -real -decreasing -index 1 $latest] 0 5] {
    utl::report [format "  latest %.1f ps under %s" [lindex $entry 1] [lindex $entry 0]]
  }
  # latest register's path
  set pin [lindex [lindex $latencies end] 0]
  foreach inst [lreverse [clock_path $pin]] {
    set output ""
    foreach candidate [get_pins -of_objects $inst] {
      if {[get_property $candidate direction] eq "output"} { set output $candidate }
    }
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    utl::report [format "  %-58s %-22s (%5.1f, %4.1f) %6.1f ps" [get_full_name $inst] [get_property $inst ref_name] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [get_property $output arrival_max_rise]]
  }
}
