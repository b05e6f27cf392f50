# nets to route again around the markers of sign-off's routing check: every signal net with a wire
# or via within ECO_NEARBY_WINDOW um of a marker, on the marker's layer and the layers beside
# it, since the router misses some rules against the wires that it holds (run 35: 97, 29 and
# 15 markers after three rounds that routed only the named nets again)

# database and window
read_db $::env(ECO_NEARBY_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bin [$block getDbUnitsPerMicron]
set window [expr {round($::env(ECO_NEARBY_WINDOW) * $bin)}]

# routing level of a layer: M1 is 1, V1 is 1.5
proc level {name} {
  if {[regexp {^M(\d+)$} $name -> n]} { return $n }
  if {[regexp {^V(\d+)$} $name -> n]} { return [expr {$n + 0.5}] }
  return ""
}

# markers, in the routing check's format "RULE/LAYER: A and B at X Y um"
set markers {}
set lines {}
set file [open $::env(ECO_NEARBY_MARKERS)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {![regexp {^[^:]*/(\S+): \S+ and \S+ at (\S+) (\S+) um$} $line -> layer x y] || [level $layer] eq ""} {
    utl::error FLW 985 "$::env(ECO_NEARBY_MARKERS): cannot read the line '$line'"
  }

  # window in database units
  set x [expr {round($x * $bin)}]
  set y [expr {round($y * $bin)}]
  lappend markers [list [expr {[level $layer] - 1}] [expr {[level $layer] + 1}] \
    [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
  lappend lines $line
}
close $file
if {![llength $markers]} { utl::error FLW 986 "no markers in $::env(ECO_NEARBY_MARKERS)" }

# shape against the markers' windows
proc near {levels box} {
  global markers
  foreach marker $markers {
    lassign $marker low high x1 y1 x2 y2
    set hit 0
    foreach level $levels { if {$level >= $low && $level <= $high} { set hit 1 } }
    if {$hit && [$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} { return 1 }
  }
  return 0
}

# wire path iterators
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]

# routing levels of a wire shape: a segment's, or a via's bottom and top
proc shape_levels {box} {
  if {![$box isVia]} { return [list [level [[$box getTechLayer] getName]]] }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getVia] }
  return [list [level [[$via getBottomLayer] getName]] [level [[$via getTopLayer] getName]]]
}

# whether a shape of the net's wire passes TEST, called with the shape's levels and box
proc wire_meets {net test} {
  global path shape paths
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[{*}$test [shape_levels $box] $box]} { return 1 }
    }
  }
  return 0
}

# signal nets with a shape in a window; tree nets move only where a marker names them,
# since tree roots that crossed a window and were routed again between held wires shorted
# to the supply on M4 (run 35, fourth round: 230 nets, 49 router markers)
set nearby {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
  if {[wire_meets $net near]} { lappend nearby [$net getName] }
}

# net by report name, whose brackets the database keeps escaped
proc find_net {name} {
  set block [ord::get_db_block]
  set plain [string map {\\ {}} $name]
  foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  return "NULL"
}

# a marker that an earlier check reported at the same place after its nets were routed
# again comes from the access to the pins rather than the route (run 35: the input and
# output vias of an INVx1 72 nm apart on M2 for two rounds), so a cell with a pin on its
# nets moves by one or two sites to a free place in its row, and the signal nets over its
# new place are routed again with its own
set earlier {}
if {[info exists ::env(ECO_NEARBY_EARLIER)]} {
  foreach from $::env(ECO_NEARBY_EARLIER) {
    set file [open $from]
    foreach line [split [read $file] \n] { dict set earlier [string trim $line] 1 }
    close $file
  }
}

# move cells at repeated markers
set moved {}
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
foreach line $lines {
  if {![dict exists $earlier $line]} continue

  # marker nets and place
  regexp {^[^:]*: (\S+) and (\S+) at (\S+) (\S+) um$} $line -> a b x y
  set x [expr {round($x * $bin)}]
  set y [expr {round($y * $bin)}]

  # the nearest movable cell on either net, signal nets only, once for markers that share it
  set best ""
  set distance 0
  set shared 0
  foreach name [list $a $b] {
    set net [find_net $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $moved [$inst getName]]} { set shared 1 }
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [dict exists $moved [$inst getName]]} continue
      set signal 1
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {SIGNAL POWER GROUND}} { set signal 0 }
      }
      if {!$signal} continue
      set box [$inst getBBox]
      set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$d <= $window + $bin && ($best eq "" || $d < $distance)} { set best $inst; set distance $d }
    }
  }

  # nothing to move
  if {$shared} continue
  if {$best eq ""} {
    utl::warn FLW 987 "no movable cell for the repeated marker '$line'"
    continue
  }

  # free place in the row
  set box [$best getBBox]
  set x0 [$best getLocation]
  set done 0
  foreach offset [list $step [expr {-$step}] [expr {2 * $step}] [expr {-2 * $step}]] {
    set x1 [expr {[$box xMin] + $offset}]
    set x2 [expr {[$box xMax] + $offset}]
    set core [$block getCoreArea]
    if {$x1 < [$core xMin] || $x2 > [$core xMax]} continue
    set free 1
    foreach inst [$block getInsts] {
      if {$inst eq $best} continue
      set other [$inst getBBox]
      if {[$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]} { set free 0; break }
    }
    if {!$free} continue

    # move to the free place
    $best setLocation [expr {[lindex $x0 0] + $offset}] [lindex $x0 1]
    dict set moved [$best getName] [list $x1 [$box yMin] $x2 [$box yMax]]
    utl::report [format "eco nearby: %s moved by %.3f um for the repeated marker '%s'" [$best getName] [expr {double($offset) / $bin}] $line]
    set done 1
    break
  }
  if {!$done} { utl::warn FLW 988 "no free place beside [$best getName] for the repeated marker '$line'" }
}

# nets of the moved cells
if {[dict size $moved]} {
  set halo [expr {2 * [[$tech findLayer M2] getPitch]}]
  foreach name [dict keys $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $nearby} { lappend nearby [$net getName] }
    }
  }

  # M1 to M3 wires and the vias above M1 and M2, over a moved cell or within the halo beside it
  proc over_moved {levels box} {
    global moved halo
    if {[lindex $levels 0] > ([llength $levels] == 2 ? 2 : 3)} { return 0 }
    dict for {name area} $moved {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] > $x1 - $halo && [$box xMin] < $x2 + $halo && [$box yMax] > $y1 && [$box yMin] < $y2} { return 1 }
    }
    return 0
  }

  # nets over the new places
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $nearby} continue
    if {[wire_meets $net over_moved]} { lappend nearby [$net getName] }
  }
  write_db $::env(ECO_NEARBY_DB)
}

# the markers' own lines first, so that shorts keep their handling, then one net a line
set out [open $::env(ECO_NEARBY_OUT) w]
puts $out [join [concat $lines $nearby] \n]
close $out
utl::report "eco nearby: [llength $markers] markers, [llength $nearby] nets within $::env(ECO_NEARBY_WINDOW) um"
