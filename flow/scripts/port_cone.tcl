# nets from the registers to the given ports; sequential masters are matched by name
proc port_cone_nets {ports} {
  set block [ord::get_db_block]
  set todo {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 990 "no connected port $name" }
    lappend todo [$bterm getNet]
  }

  # walk back to flops, latches and clock gates
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend todo [$input getNet] }
      }
    }
  }
  return [dict values $seen]
}

# held from a shift repair, which sees only shift budgets; returns the nets to release
proc keep_port_cones {} {
  if {![info exists ::env(SHIFT_KEEP_PORTS)] || $::env(SHIFT_KEEP_PORTS) eq ""} { return {} }
  set nets [port_cone_nets $::env(SHIFT_KEEP_PORTS)]
  foreach net $nets { $net setDoNotTouch 1 }
  utl::report "shift repair leaves [llength $nets] nets before $::env(SHIFT_KEEP_PORTS) alone"
  return $nets
}
