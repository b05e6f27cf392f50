# the top's own ECO steps, sourced by eco.tcl through ECO_HOOK
#
# clock nets over the clock slew limit: the first repair session of an ECO reads the clock
# pins' slew on the input's routed parasitics at the slow corner, whose slew is the largest;
# each clock net with a pin over ECO_CLOCK_SLEW ps takes a driver one size up and goes
# round again on the clock layers (CLOCK_ROUTING_LAYERS), whose wires have a small part of
# M2's and M3's resistance
set ::eco_clock_slew [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 55.0}]
set ::eco_clock_file $output/eco_clock_nets.txt

proc eco_hook_repair_start {} {
  global first block
  if {!$first} return
  set corner [expr {"slow" in $::env(CORNERS) ? "slow" : [lindex $::env(CORNERS) 0]}]
  set_max_transition -clock_path $::eco_clock_slew [all_clocks]
  with_output_to_variable report { report_check_types -max_slew -violators -corner $corner }
  # clock nets and their worst pin
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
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
      set sized [upsize_buffer $driver "the clock slew of $name"]
      est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects [get_cells $driver] -filter "direction==output"]]
    } else {
      set driver "a port"
    }
    puts $out $name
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
