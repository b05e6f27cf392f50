# this level's schedule rows
set rows {}
set table [open $::env(SKEW_SCHEDULE)]
gets $table header
while {[gets $table line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split $line ,]
  if {[lindex $fields 0] eq $::env(DESIGN_NAME)} { lappend rows $fields }
}
close $table

set block [ord::get_db_block]

# instance and pin name
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# mean slow-corner arrival in ps
proc arrival {iterm clock} {
  set pin [get_pins [pin_name $iterm]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock slow]} { return "" }
  return [expr {1e12 * [dict get $times $clock slow]}]
}

# driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# each scheduled group
foreach row $rows {
  lassign $row level clock pattern offset
  if {$offset > 0 || $offset < -150} {
    utl::error FLW 931 "offset $offset ps for $pattern: only earlier clocks of up to 150 ps are built"
  }

  # group sinks
  set sinks {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[string match $pattern [string map {\\ {}} [pin_name $iterm]]]} { lappend sinks $iterm }
    }
  }
  if {[llength $sinks] == 0} { utl::error FLW 932 "skew schedule pins $pattern match nothing" }

  # target from the mean
  lassign [::clock_arrival::measure $clock] name pins means
  set target [expr {1e12 * [dict get $means slow] + $offset}]

  # tree nets and their driver arrivals
  set candidates {}
  foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    # the partition feed stays as built
    if {[$net isDoNotTouch]} continue
    set time [arrival $driver $clock]
    if {$time eq "" || $time > $target} continue
    lappend candidates [list $net $time {*}[[$driver getInst] getLocation]]
  }

  # each sink moves to the nearest net within 20 ps before its aim, which starts at the target
  # the aim then moves earlier by the estimated wire to the pin, twice, since that wire
  # adds up to 45 ps (run 11)
  set aims {}
  foreach iterm $sinks { dict set aims $iterm $target }
  for {set round 0} {$round < 3} {incr round} {
    # reconnect every sink
    set total 0.0
    foreach iterm $sinks {
      set aim [dict get $aims $iterm]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      set best_time 0.0
      set best_distance 1e12
      foreach candidate $candidates {
        lassign $candidate net time net_x net_y
        if {$time > $aim || $aim - $time > 20} continue
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_time $time
          set best_distance $distance
        }
      }
      # otherwise the latest earlier net with its driver within 30 um, since a further driver
      # adds more wire than it saves
      if {$best eq ""} {
        foreach candidate $candidates {
          lassign $candidate net time net_x net_y
          if {abs($net_x - $x) + abs($net_y - $y) > 30 * [$block getDbUnitsPerMicron]} continue
          if {$time <= $aim && ($best eq "" || $time > $best_time)} {
            set best $net
            set best_time $time
          }
        }
      }
      # otherwise the pin stays
      if {$best eq ""} {
        set best [$iterm getNet]
        set best_time [arrival [driver_of $best] $clock]
      }
      $iterm disconnect
      $iterm connect $best
      set total [expr {$total + $best_time}]
    }
    estimate_parasitics -placement
    # update the timing graph
    sta::worst_slack_cmd max
    # measure at the pins
    set late 0
    set pin_total 0.0
    foreach iterm $sinks {
      set time [arrival $iterm $clock]
      if {$time eq ""} { utl::error FLW 934 "no $clock arrival at [pin_name $iterm]" }
      set pin_total [expr {$pin_total + $time}]
      if {$time - $target > 10} {
        dict set aims $iterm [expr {[dict get $aims $iterm] - ($time - $target)}]
        incr late
      }
    }
    utl::report [format "skew schedule %s round %d: offset %.1f ps at the pins (estimate), %d pins late" \
      $pattern $round [expr {$pin_total / [llength $sinks] - 1e12 * [dict get $means slow]}] $late]
    if {$late == 0} break
  }

  # offset at the drivers, without the last wire
  set achieved [expr {$total / [llength $sinks] - 1e12 * [dict get $means slow]}]
  utl::report [format "skew schedule %s: %d pins, offset %.1f ps at their drivers for %.1f ps planned" \
    $pattern [llength $sinks] $achieved $offset]
}
