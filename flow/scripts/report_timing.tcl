source $::env(SCRIPTS_DIR)/load.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "3_place.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "3_place.sdc"}]
load_design $odb $sdc
estimate_parasitics -placement

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# start and end of a path, with the ideal clock's source port left out
proc ends {path} {
  set pins [lreverse [$path pins]]
  if {[get_full_name [lindex $pins 0]] in $::clock_ports} { set pins [lrange $pins 1 end] }
  return [list [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}

proc logic_levels {path} {
  set levels 0
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} continue
    if {[sta::pin_direction $pin] eq "output" && ![regexp {^(SDF|DFF|ICG)} [get_name [[$pin instance] liberty_cell]]]} { incr levels }
  }
  return $levels
}

# cell count and Vt mix
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells %d, area %.1f um2, SLVT %.1f%%\n" $cells $area [expr {100.0 * $slvt / $cells}]]

puts [format "%-12s %9s %10s %9s" group "WNS ps" "TNS ps" failing]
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
  if {$worst eq ""} { set worst 0.0 }
  puts [format "%-12s %9.1f %10.1f %9d" $name [expr {$worst * 1e12}] [expr {$total * 1e12}] $failing]
}

puts "\nworst paths"
foreach name $groups {
  foreach end [find_timing_paths -path_group [list $name] -corner slow -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
    set path [$end path]
    puts [format "%-12s %7.1f ps %2d levels  %s -> %s" $name [expr {[$end slack] * 1e12}] [logic_levels $path] {*}[ends $path]]
  }
}

puts "\nworst register to register paths"
foreach clock [get_clocks *] {
  set registers [all_registers -clock $clock]
  foreach end [find_timing_paths -from $registers -to $registers -corner slow -sort_by_slack -group_path_count 3 -endpoint_path_count 1] {
    puts [format "%-12s %7.1f ps %2d levels  %s -> %s" [get_name $clock] [expr {[$end slack] * 1e12}] [logic_levels [$end path]] {*}[ends [$end path]]]
  }
}

report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew}
