# partition clock feed, apart from the tree so that the builder does not delay the top to match
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::feed_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
if {$::feed_master eq "NULL"} { utl::error FLW 950 "no master $::env(CTS_BUF_LIST) for the partition feed" }

# microns to database units
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# one feed buffer
proc feed_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::feed_master $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend ::feed_objects $inst $net
  return $net
}

# pin centre in um
proc centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# repeaters along a row
# 170 um feed wires on M4 arrived up to 50 ps later than estimated and broke hold into the
# partitions (run 11)
set ::feed_spacing 45.0
proc feed_run {name x_from x_to y input} {
  set stages [expr {int(ceil(abs($x_to - $x_from) / $::feed_spacing)) - 1}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x_from + ($x_to - $x_from) * $stage / double($stages + 1)}]
    set net [feed_buffer ${name}_$stage $x $y $net]
  }
  return $net
}

# feed per clock
set ::feed_objects {}
dict for {clock pins} $::partition_clock_pins {
  # clock port position
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {double([$port_box xMax]) / $dbu}]
  set port_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

  # pins in columns, west to east
  set columns {}
  set y_sum 0
  foreach iterm $pins {
    lassign [centre $iterm] x y
    dict lappend columns [expr {round($x)}] $iterm
    set y_sum [expr {$y_sum + $y}]
  }
  set y_mid [expr {$y_sum / [llength $pins]}]
  set xs [lsort -integer [dict keys $columns]]
  if {[llength $xs] != 2} { utl::error FLW 951 "$clock: partition pins in [llength $xs] columns, the feed serves two" }
  lassign $xs west_x east_x

  set buffers_before [expr {[llength $::feed_objects] / 2}]

  # with the trunk, each column's core_clk pins tap the nearest stage within 20 um past it
  # fed from the stage before, the east column read 67 ps after the top's registers (run 32)
  if {$clock eq "core_clk" && [info exists ::trunk_stages]} {
    foreach {column_x side} [list $west_x west $east_x east] {
      set stage ""
      set stage_x -1e9
      foreach entry [concat $::trunk_stages $::trunk_express] {
        lassign $entry net x
        if {$x <= $column_x + 20.0 && $x > $stage_x} {
          set stage $net
          set stage_x $x
        }
      }
      set net [feed_buffer feed_${clock}_$side [expr {$column_x - 4.0}] $y_mid $stage]
      foreach iterm [dict get $columns $column_x] { $iterm connect $net }
    }
    utl::report [format "partition feed %s: 2 buffers on the trunk, columns at %.1f and %.1f um" $clock $west_x $east_x]
    continue
  }
  # port to the west column
  set net [feed_buffer feed_${clock}_port [expr {$port_x + 1.0}] $port_y $port_net]
  set net [feed_run feed_${clock}_in [expr {$port_x + 1.0}] [expr {$west_x - 4.0}] $y_mid $net]
  set net [feed_buffer feed_${clock}_west [expr {$west_x - 4.0}] $y_mid $net]
  set trunk $net
  # west and east column stages
  set net [feed_buffer feed_${clock}_west_1 [expr {$west_x - 3.0}] $y_mid $trunk]
  set net [feed_buffer feed_${clock}_west_2 [expr {$west_x - 2.0}] $y_mid $net]
  foreach iterm [dict get $columns $west_x] { $iterm connect $net }
  set net [feed_run feed_${clock}_east [expr {$west_x - 4.0}] [expr {$east_x - 3.0}] $y_mid $trunk]
  set net [feed_buffer feed_${clock}_east [expr {$east_x - 3.0}] $y_mid $net]
  foreach iterm [dict get $columns $east_x] { $iterm connect $net }
  utl::report [format "partition feed %s: %d buffers, columns at %.1f and %.1f um" $clock [expr {[llength $::feed_objects] / 2 - $buffers_before}] $west_x $east_x]
}
# supplies for the buffers
global_connect

# feed kept from repair
foreach object $::feed_objects { $object setDoNotTouch 1 }
