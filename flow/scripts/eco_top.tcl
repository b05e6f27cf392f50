# the top's own ECO steps, sourced by eco.tcl through ECO_HOOK
#
# clock leaves over the clock slew limit: the tree hangs registers of u_regs that lie up to
# 90 um apart on one ring_clk leaf (the ring_o_* output registers far west of the leaf
# buffers), and those leaves' long M2 and M4 wires gave up to 82.5 ps of slew at TT on the
# routed top before any ECO (run 42); the first repair session of an ECO reads every
# register clock pin's slew on the input's routed parasitics at the loaded corners (the
# slow one's is the largest, about 1.04 times TT's on those wires), and each clock net with
# a pin over ECO_CLOCK_SLEW ps keeps on its driver the loads within ECO_CLOCK_SPAN um of
# it, and the others, in groups no wider than that, each get their own clock buffer at the
# group's centre
set ::eco_clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 55.0}]
set ::eco_clock_span [expr {[info exists ::env(ECO_CLOCK_SPAN)] ? $::env(ECO_CLOCK_SPAN) : 30.0}]

# routed length of a net on each layer, and the half perimeter of its pins, in um
proc net_wires {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  if {[$net getWire] ne "NULL"} {
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
        if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set hpwl [expr {[llength $xs] ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] : 0.0}]
  set text [format "half perimeter %.1f um, routed" $hpwl]
  foreach layer [lsort [dict keys $lengths]] { append text [format " %s %.1f" $layer [dict get $lengths $layer]] }
  return $text
}

# a clock leaf cut into groups of loads, each group beyond the driver's reach behind a new
# buffer
proc split_clock_leaf {net sta_net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # the timer's pins by database pin
  set sta_pins {}
  foreach pin [get_pins -of_objects $sta_net] { dict set sta_pins [sta::sta_to_db_pin $pin] $pin }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {![dict exists $sta_pins $iterm]} continue
    set box [$iterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set driver_point $point
    } else {
      lappend loads [list $iterm {*}$point]
    }
  }
  if {$driver eq ""} { utl::error FLW 909 "clock net [$net getName] has no cell driver" }
  # loads within the span of the driver stay on it; the others, from the nearest out, go in
  # groups that span no more than ECO_CLOCK_SPAN um
  lassign $driver_point dx dy
  set near {}
  set far {}
  foreach load $loads {
    lassign $load iterm x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance <= $::eco_clock_span} {
      lappend near $load
    } else {
      lappend far [list {*}$load $distance]
    }
  }
  set groups {}
  set group {}
  foreach load [lsort -real -index 3 $far] {
    if {[llength $group]} {
      lassign [lindex $group 0] first x0 y0
      if {abs([lindex $load 1] - $x0) + abs([lindex $load 2] - $y0) > $::eco_clock_span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if {[llength $group]} { lappend groups $group }
  # a buffer of the driver's flavour for each group beyond its reach
  set master [[$driver getInst] getMaster]
  if {![regexp {_ASAP7_75t_(\S+)$} [$master getName] -> flavour]} { set flavour SL }
  set made 0
  foreach group $groups {
    set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]]] / [llength $group]}]
    set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]]] / [llength $group]}]
    set pins [lmap load $group { dict get $sta_pins [lindex $load 0] }]
    set inst [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$flavour -load_pins $pins -location [list $x $y] \
      -buffer_name eco_clock_ -net_name eco_clock_net_]
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
    }
    foreach p [get_pins -of_objects $inst] { est::estimate_parasitic_net [get_nets -of_objects $p] }
    utl::report [format "eco: clock buffer %s at %.1f %.1f um for %d loads of %s" [get_full_name $inst] $x $y [llength $group] [$net getName]]
    incr made
  }
  return $made
}

proc eco_hook_repair_start {} {
  global first block
  if {!$first} return
  set corner [expr {"slow" in $::env(CORNERS) ? "slow" : [lindex $::env(CORNERS) 0]}]
  # register clock pins of cells over the limit, by net, each with its worst slew
  # (slew_max, over the loaded corners); sign-off reads no macro's or block's clock pin here
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {[[[$term getInst] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $::eco_clock_slew} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set key [$net getName]
    if {![dict exists $nets $key] || $slew > [lindex [dict get $nets $key] 0]} { dict set nets $key [list $slew $pin] }
  }
  if {![dict size $nets]} {
    utl::report "eco: no register clock pin over $::eco_clock_slew ps at $corner"
    return
  }
  # each such leaf cut into groups
  set made 0
  dict for {name worst} $nets {
    lassign $worst slew pin
    set net [$block findNet $name]
    utl::report [format "eco: clock net %s reads %.1f ps at %s: %s" $name $slew $corner [net_wires $net]]
    incr made [split_clock_leaf $net [get_nets -of_objects $pin]]
  }
  report_slack "after $made clock buffers on [dict size $nets] clock leaves over $::eco_clock_slew ps"
}
