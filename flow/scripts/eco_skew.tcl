# slow-corner clock arrival in ps
proc eco_skew_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 950 "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# mean of a list
proc eco_skew_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# macro pin test
proc eco_skew_is_block {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# delay cells
set ::eco_skew_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

# undo a delay buffer
proc eco_skew_undo {buffer} {
  set inst [sta::sta_to_db_inst $buffer]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# estimate a buffer's nets
proc eco_skew_estimate {buffer} {
  foreach pin [get_pins -of_objects $buffer] {
    set net [get_nets -of_objects $pin]
    if {$net ne ""} { est::estimate_parasitic_net $net }
  }
}

# pin's earlier delay buffer
proc eco_skew_driver {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set inst [$driver instance]
    # the buffer sits in its load's hierarchy
    if {$inst ne "" && [string match eco_skew_* [lindex [split [get_full_name $inst] /] end]]} { return $inst }
  }
  return ""
}

# bring one pin within 10 ps of the target
proc eco_skew_pin {pin target limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  while {[eco_skew_arrival $pin] - $target > 10} {
    # earlier buffer and its place
    set buffer [eco_skew_driver $pin]
    if {$buffer eq ""} break
    set before [expr {abs([eco_skew_arrival $pin] - $target)}]
    set cell [get_full_name [get_lib_cells -of_objects $buffer]]
    set location [[sta::sta_to_db_inst $buffer] getLocation]
    # removed by the resizer, to keep the estimator's nets in order, and matched exactly
    # because remove_buffers without a match takes every buffer
    set name [get_full_name $buffer]
    if {[llength [get_cells -quiet $name]] != 1} { utl::error FLW 959 "no single buffer $name" }
    remove_buffers $name
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    sta::worst_slack_cmd max
    if {abs([eco_skew_arrival $pin] - $target) < $before} {
      incr count -1
      continue
    }
    # nearer with it, so put back
    set inst [insert_buffer -buffer_cell [lindex [split $cell /] end] -load_pins [list $pin] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name eco_skew_ -net_name eco_skew_net_]
    eco_skew_estimate $inst
    sta::worst_slack_cmd max
    break
  }
  # pin position
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # add delay buffers
  for {set added 0} {$added < $limit} {incr added} {
    set need [expr {$target - [eco_skew_arrival $pin]}]
    if {$need < 10} break
    # the command appends a number to the names that it is given
    set inst [insert_buffer -buffer_cell [lindex $::eco_skew_cells 0] -load_pins [list $pin] \
      -location [list $x $y] -buffer_name eco_skew_ -net_name eco_skew_net_]
    incr count
    eco_skew_estimate $inst

    # best of the delay cells
    set best ""
    set best_error $need
    foreach cell $::eco_skew_cells {
      replace_cell $inst $cell
      eco_skew_estimate $inst
      sta::worst_slack_cmd max
      set error [expr {abs([eco_skew_arrival $pin] - $target)}]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }

    # undo when no cell helps
    if {$best eq ""} {
      set parent [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]
      eco_skew_undo $inst
      est::estimate_parasitic_net $parent
      incr count -1
      sta::worst_slack_cmd max
      break
    }

    # keep the best cell
    replace_cell $inst $best
    eco_skew_estimate $inst
    sta::worst_slack_cmd max
  }
  return $count
}

# apply the schedule table
proc eco_skew_schedule {table} {
  # rows of this level
  set level $::env(DESIGN_NAME)
  set file [open $table]
  gets $file header
  set rows {}
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split $line ,]
    if {[lindex $fields 0] eq $level} { lappend rows $fields }
  }
  close $file

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach row $rows {
    lassign $row - clock pattern offset
    # a query updates the timing graph
    sta::worst_slack_cmd max
    # group pins and other registers
    set group {}
    set others {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
      if {[string match $pattern [get_full_name $pin]]} {
        lappend group $pin
      } elseif {![eco_skew_is_block $pin]} {
        lappend others [eco_skew_arrival $pin]
      }
    }
    if {![llength $group] || ![llength $others]} {
      utl::error FLW 951 "skew schedule $pattern: [llength $group] pins and [llength $others] other registers on $clock"
    }
    # target from the others
    set mean_others [eco_skew_mean $others]
    set target [expr {$mean_others + $offset}]
    set before [eco_skew_mean [lmap pin $group { eco_skew_arrival $pin }]]
    utl::report [format "eco skew %s: offset %.1f ps for %+g planned, before the correction" \
      $pattern [expr {$before - $mean_others}] $offset]

    # pins one at a time
    foreach pin $group {
      incr count [eco_skew_pin $pin $target 6]
      utl::report [format "eco skew %s: %+.1f ps against the target" [get_full_name $pin] [expr {[eco_skew_arrival $pin] - $target}]]
    }

    # offset after the correction
    sta::worst_slack_cmd max
    set after [eco_skew_mean [lmap pin $group { eco_skew_arrival $pin }]]
    utl::report [format "eco skew %s: offset %.1f ps for %+g planned, %d buffers" \
      $pattern [expr {$after - $mean_others}] $offset $count]
  }
}
