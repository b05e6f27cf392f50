# top outline: two partition columns at the ends, the SRAM rows between them
set db [ord::get_db]
proc size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [size cre_chan] chan_width chan_height
lassign [size fakeram_256x64] snap_width snap_height

# The partitions stand 2.7 um inside the die edges, with the 10 um channel
# between the two of a column.
set inset 2.7
set column_channel 10.0
set die_height [expr {2 * $inset + 2 * $chan_height + $column_channel}]

# four snapshot pairs in a row, each two banks on a 12 um pin channel, 8 um
# between pairs and 10 um to the partitions
set pair_width [expr {2 * $snap_width + 12.0}]
set middle_width [expr {4 * $pair_width + 3 * 8.0 + 2 * 10.0}]
set die_width [expr {2 * $inset + 2 * $chan_width + $middle_width}]
set die_width [expr {ceil($die_width / 0.216) * 0.216}]
set die_height [expr {ceil($die_height / 0.270) * 0.270}]

set margin 0.54
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
utl::report [format "top outline %.3f x %.3f um; standard cells %.1f um2" $die_width $die_height $cell_area]
