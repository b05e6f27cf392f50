# the top's own ECO steps, sourced by eco.tcl through ECO_HOOK
#
# clock nets over the clock slew limit: the first repair session of an ECO reads the
# registers' clock pins' slew on the input's routed parasitics at the loaded corners (the
# slow one's is the largest); each clock net with such a pin over ECO_CLOCK_SLEW ps takes
# a driver one size up and goes round again on the clock layers (CLOCK_ROUTING_LAYERS),
# whose wires have a small part of M2's and M3's resistance
set ::eco_clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 55.0}]
set ::eco_clock_file $output/eco_clock_nets.txt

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
        dict incr lengths $layer 0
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

# a clock buffer one size up: the tree's BUFx12 counts too, which the ECO's own list of
# repair buffers leaves out
proc upsize_clock_buffer {name reason} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
  set cell [get_cells $name]
  set master [lindex [split [get_full_name [get_lib_cells -of_objects $cell]] /] end]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\S+)$} $master -> size flavour]} {
    utl::warn FLW 909 "$name is a $master, not a buffer, and keeps its size"
    return 0
  }
  set index [lsearch $sizes $size]
  set next [lindex $sizes [expr {$index + 1}]]
  if {$index < 0 || $next eq ""} { return 0 }
  replace_cell $cell ${next}_ASAP7_75t_$flavour
  utl::report "eco: $name from $master to ${next}_ASAP7_75t_$flavour for $reason"
  return 1
}

proc eco_hook_repair_start {} {
  global first block
  if {!$first} return
  set corner [expr {"slow" in $::env(CORNERS) ? "slow" : [lindex $::env(CORNERS) 0]}]
  # register clock pins over the limit, by net, each with its worst slew (slew_max, over
  # the loaded corners)
  set nets {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $::eco_clock_slew} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set key [$net getName]
    if {![dict exists $nets $key] || $slew > [dict get $nets $key]} { dict set nets $key $slew }
  }
  if {![dict size $nets]} {
    utl::report "eco: no clock pin over $::eco_clock_slew ps at $corner"
    return
  }
  # driver one size up, and the net to the clock layers
  set out [open $::eco_clock_file w]
  dict for {name slew} $nets {
    set net [$block findNet $name]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    # a port drives the net: its wires alone change
    set sized 0
    if {$driver ne ""} {
      set sized [upsize_clock_buffer $driver "the clock slew of $name"]
      est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects [get_cells $driver] -filter "direction==output"]]
    } else {
      set driver "a port"
    }
    puts $out $name
    utl::report "eco: clock net $name: [net_wires $net]"
    utl::report [format "eco: clock net %s reads %.1f ps at %s (driver %s, %s), and goes on %s" \
      $name $slew $corner $driver [expr {$sized ? "one size up" : "kept"}] $::env(CLOCK_ROUTING_LAYERS)]
  }
  close $out
  report_slack "after the clock nets over $::eco_clock_slew ps"
}

# the recorded clock nets go round again as clock nets, which the layer script then keeps on
# the clock layers (grt_layers.tcl)
proc eco_hook_reroute {} {
  global reroute round block
  if {![file exists $::eco_clock_file]} return
  set file [open $::eco_clock_file]
  set names [split [read $file] \n]
  close $file
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL"} continue
    if {$round == 1 && $name ni $reroute} { lappend reroute $name }
    if {$name ni $reroute} continue
    lappend ::eco_upper_nets $net
    incr count
  }
  utl::report "eco: $count clock nets over the clock slew limit routed on $::env(CLOCK_ROUTING_LAYERS)"
}
