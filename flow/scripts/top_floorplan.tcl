proc size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
# partition and bank sizes
lassign [size cre_chan] chan_width chan_height
lassign [size fakeram_256x64] bank_width bank_height

# die height
set row_height 0.270
set inset 1.08
set column_channel [expr {38 * $row_height}]
set die_height [expr {2 * $inset + 2 * $chan_height + $column_channel}]
set die_width [expr {round(6 * $die_height / 0.216) * 0.216}]

# bank row between the columns
set bank_row [expr {4 * (2 * $bank_width + 12.0) + 2 * 4.0}]
set middle [expr {$die_width - 2 * $chan_width - 2 * $inset}]
if {$middle < $bank_row} {
  utl::error FLW 912 [format "the middle is %.3f um, the bank row needs %.3f um" $middle $bank_row]
}

# die and core areas
set margin 0.54
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# standard cell area
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
# outline summary
utl::report [format "top outline %.3f x %.3f um (%.3f:1), middle %.3f um; standard cells %.1f um2" \
  $die_width $die_height [expr {$die_width / $die_height}] $middle $cell_area]
