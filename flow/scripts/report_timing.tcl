source $::env(SCRIPTS_DIR)/load.tcl
# database and constraints
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "3_place.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "3_place.sdc"}]
load_design $odb $sdc
estimate_parasitics -placement

# summary to the terminal and SUMMARY_FILE
set summary {}
proc say {line} {
  puts $line
  lappend ::summary $line
}
say "# written by flow/scripts/report_timing.tcl from $::env(DESIGN_NAME) $odb, placement parasitics, slow corner"

# block units
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# clock source ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# path ends without the clock port
proc ends {path} {
  set pins [lreverse [$path pins]]
  if {[get_full_name [lindex $pins 0]] in $::clock_ports} { set pins [lrange $pins 1 end] }
  return [list [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}

# logic levels of a path
proc logic_levels {path} {
  set levels 0
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} continue
    if {[sta::pin_direction $pin] eq "output" && ![regexp {^(SDF|DFF|ICG)} [get_name [[$pin instance] liberty_cell]]]} { incr levels }
  }
  return $levels
}

# outline, cell count, Vt mix and utilization
set cells 0
set slvt 0
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "cre_chan"} {
    set partition_area [expr {$partition_area + $area}]
    continue
  }
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set cell_area [expr {$cell_area + $area}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
say [format "outline %.3f x %.3f um (%.3f:1), core %.3f x %.3f um" \
  [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}] [um [$core dx]] [um [$core dy]]]
if {$::env(DESIGN_NAME) eq "cre_chan"} {
  set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
  say [format "utilization %.1f%% (standard cells over the core)" $utilization]
} else {
  set free_area [expr {[um [$die dx]] * [um [$die dy]] - $partition_area}]
  set utilization [expr {100.0 * ($cell_area + $sram_area) / $free_area}]
  say [format "utilization %.1f%% (standard cells %.1f um2 and SRAMs %.1f um2 over %.1f um2 of die outside the partitions)" \
    $utilization $cell_area $sram_area $free_area]
}
say [format "cells %d (no taps or fill), area %.1f um2, SLVT %d cells, %.1f%%" $cells $cell_area $slvt [expr {100.0 * $slvt / $cells}]]

# scan chains
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
# chain lengths from scan_in
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while {$net ne "NULL"} {
    set flop [next_flop $net]
    if {$flop eq ""} break
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
}
say "scan chains 0 to 7: [join $lengths {, }] flops"

# slack by path group
say ""
say [format "%-12s %9s %10s %9s" group "WNS ps" "TNS ps" failing]
set groups [lsort [sta::path_group_names]]
foreach name $groups {
  set ends [find_timing_paths -path_group [list $name] -corner slow -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
  }
  if {$worst eq ""} continue
  say [format "%-12s %9.1f %10.1f %9d" $name [expr {$worst * 1e12}] [expr {$total * 1e12}] $failing]
}

say "\nworst paths by group"
foreach name $groups {
  foreach end [find_timing_paths -path_group [list $name] -corner slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
    set path [$end path]
    say [format "%-12s %7.1f ps %2d levels  %s -> %s" $name [expr {[$end slack] * 1e12}] [logic_levels $path] {*}[ends $path]]
  }
}

say "\nworst register to register paths by clock"
foreach clock [all_clocks] {
  set registers [all_registers -clock $clock -cells]
  if {[llength $registers] == 0} continue
  foreach end [find_timing_paths -from $registers -to $registers -path_group [list [get_name $clock]] -corner slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
    say [format "%-12s %7.1f ps %2d levels  %s -> %s" [get_name $clock] [expr {[$end slack] * 1e12}] [logic_levels [$end path]] {*}[ends [$end path]]]
  }
}

# summary file
if {[info exists ::env(SUMMARY_FILE)]} {
  set file [open $::env(SUMMARY_FILE) w]
  puts $file [join $summary "\n"]
  close $file
}

# worst path in full
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
