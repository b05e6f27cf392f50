# nets to route again around the markers of sign-off's routing check: every signal net with a wire
# or via within ECO_NEARBY_WINDOW um of a marker, on the marker's layer and the layers beside
# it, since the router misses some rules against the wires that it holds (run 35: 97, 29 and
# 15 markers after three rounds that routed only the named nets again)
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
    utl::error FLW 971 "$::env(ECO_NEARBY_MARKERS): cannot read the line '$line'"
  }
  set x [expr {round($x * $bin)}]
  set y [expr {round($y * $bin)}]
  lappend markers [list [expr {[level $layer] - 1}] [expr {[level $layer] + 1}] \
    [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
  lappend lines $line
}
close $file
if {![llength $markers]} { utl::error FLW 972 "no markers in $::env(ECO_NEARBY_MARKERS)" }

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

# signal nets with a shape in a window; tree nets move only where a marker names them,
# since tree roots that crossed a window and were routed again between held wires shorted
# to the supply on M4 (run 35, fourth round: 230 nets, 49 router markers)
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set nearby {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
  set found 0
  $paths begin [$net getWire]
  while {!$found && [$paths getNextPath $path]} {
    while {!$found && [$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        set levels [list [level [[$via getBottomLayer] getName]] [level [[$via getTopLayer] getName]]]
      } else {
        set levels [list [level [[$box getTechLayer] getName]]]
      }
      set found [near $levels $box]
    }
  }
  if {$found} { lappend nearby [$net getName] }
}

# the markers' own lines first, so that shorts keep their handling, then one net a line
set out [open $::env(ECO_NEARBY_OUT) w]
puts $out [join [concat $lines $nearby] \n]
close $out
utl::report "eco nearby: [llength $markers] markers, [llength $nearby] nets within $::env(ECO_NEARBY_WINDOW) um"
