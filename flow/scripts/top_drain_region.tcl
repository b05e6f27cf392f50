set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(2.0 * $dbu)}]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# read-end region beside the channel-1 snapshot pair, which keeps every core_clk
# register within about 370 um of the root (510 um in the east channel, run 29)
set east [$core xMax]
set west [$core xMin]
set north [$core yMax]
set south [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {$master eq "cre_chan" && [$box xMin] > $centre_x} {
    set east [expr {min($east, [$box xMin] - $halo)}]
  }
  if {[string match fakeram* $master] && [$box yMax] < $centre_y} {
    set west [expr {max($west, [$box xMax] + $halo)}]
  }
}
# north limit from the banks
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![string match fakeram* [[$inst getMaster] getName]] || [$box yMin] < $centre_y} continue
  if {[$box xMax] > $west} {
    set north [expr {min($north, [$box yMin] - $halo)}]
  }
}
if {$east - $west < 20 * $dbu || $north - $south < 20 * $dbu} {
  utl::error FLW 930 [format "drain region %.1f x %.1f um is too small" \
    [expr {double($east - $west) / $dbu}] [expr {double($north - $south) / $dbu}]]
}

# registers placed by hand and held through global placement, because the placer's
# own regions diverged on this floorplan (GPL-0304)
set pattern {^u_drain/(rep_|g_skid_row|drn_|out_vld|ready|credit|skid_|u_rep_gate|u_out_gate)}
set stages {rep_ g_skid_row[0] g_skid_row[1] g_skid_row[2] g_skid_row[3] g_skid_row[4] drn_}
set path_registers {}
set others {}
# path registers by stage
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $pattern $name]} continue
  set tail [string map {\\ {}} [string range $name 8 end]]
  set bit ""
  if {[regexp {^(rep_data|drn_data)\[([0-9]+)\]} $tail -> - index]} {
    set bit $index
  } elseif {[regexp {^g_skid_row\[[0-9]\]\.value\[([0-9]+)\]} $tail -> index]} {
    set bit $index
  } elseif {[regexp {^(rep_chan|drn_chan)\[([0-9])\]} $tail -> - index]} {
    set bit [expr {128 + $index}]
  } elseif {[regexp {^(rep_snap|drn_kind)} $tail]} {
    set bit 130
  }
  set stage -1
  foreach prefix $stages {
    if {[string first $prefix $tail] == 0} { set stage [lsearch -exact $stages $prefix] }
  }
  if {$bit ne "" && $stage >= 0 && [[$inst getMaster] isSequential]} {
    lappend path_registers [list $inst $bit $stage]
  } else {
    lappend others $inst
  }
}
# expected register count
set members [expr {[llength $path_registers] + [llength $others]}]
if {[llength $path_registers] != 7 * 131} {
  utl::error FLW 931 "[llength $path_registers] drain path registers found, 917 expected"
}

# fixed placement helper
proc hold_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus FIRM
}
# columns by stage
set width [expr {$east - $west}]
set height [expr {$north - $south}]
set margin [expr {2 * $dbu}]
set column_step [expr {($width - 2 * $margin) / 7.0}]
foreach entry $path_registers {
  lassign $entry inst bit stage
  set column [expr {$stage < 6 ? $stage : 7}]
  set x [expr {$west + $margin + $column * $column_step - ($column == 7 ? [[$inst getMaster] getWidth] : 0)}]
  set y [expr {$south + ($bit + 0.5) * $height / 131.0}]
  hold_at $inst $x $y
}
# other members in one column
set step [expr {$height / double([llength $others])}]
set index 0
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $others] {
  hold_at $inst [expr {$west + $margin + 6.5 * $column_step}] [expr {$south + ($index + 0.5) * $step}]
  incr index
}
# held list and summary
set ::drain_held [concat [lmap entry $path_registers { lindex $entry 0 }] $others]
utl::report [format "drain read end in %.2f %.2f %.2f %.2f um, %d instances" \
  [expr {double($west) / $dbu}] [expr {double($south) / $dbu}] \
  [expr {double($east) / $dbu}] [expr {double($north) / $dbu}] $members]

# drn_valid gate
# a copy of the gate at the east edge drives the port alone, since the original also
# feeds the grant logic and the skid counters
set port [$block findBTerm drn_valid]
set port_net [$port getNet]
set driver ""
set loads 0
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  } else {
    incr loads
  }
}
if {$driver eq ""} { utl::error FLW 932 "drn_valid has no driving cell" }

# copy a cell's logic cone
proc copy_cone {driver depth} {
  set block [ord::get_db_block]
  set original [$driver getInst]
  set copy [odb::dbInst_create $block [$original getMaster] "[$original getName]_port"]
  foreach iterm [$original getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set source $other }
    }
    if {$depth > 1 && $source ne "" && ![[[$source getInst] getMaster] isSequential]} {
      set net [[copy_cone $source [expr {$depth - 1}]] getNet]
    }
    [$copy findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set output [$copy findITerm [[$driver getMTerm] getName]]
  set net [odb::dbNet_create $block "[$original getName]_port_net"]
  $output connect $net
  lappend ::port_cone $copy
  return $output
}

# port copy and placement
if {$loads > 0} {
  set ::port_cone {}
  set output [copy_cone $driver 3]
  $port disconnect
  $port connect [$output getNet]
  # the original net gives up the port's name, or the netlist gives the port two drivers
  $port_net rename drn_valid_internal
  set index 0
  foreach inst $::port_cone {
    hold_at $inst [expr {$east - (2 + 2 * $index) * $dbu}] [expr {$north - 2 * $dbu}]
    incr index
  }
  utl::report "drn_valid: [llength $::port_cone] cells copied beside the region's east edge ([lmap inst $::port_cone { [$inst getMaster] getName }]), $loads other loads stay on [[$driver getInst] getName]"
}
