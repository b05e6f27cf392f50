# outline frozen at the RTL freeze (58% utilization on the synthesised area then), so that
# a later RTL change cannot move the top's floorplan
set die_width 173.232
set rows 144
set margin 0.540
set row_height 0.270
set site_width 0.054

# database handles
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area with scan flops
set cell_area 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# bank width from the SRAM LEF, which this level does not load
set lef [open $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef]
regexp {SIZE\s+([\d.]+)\s+BY} [read $lef] -> bank_width
close $lef

# top geometry that the partition height sets, with 4 um for two 2 um keep-outs beside
# the bank row
set inset 1.08
set column_channel [expr {38 * $row_height}]
set bank_row [expr {4 * (2 * $bank_width + 12.0) + 2 * 4.0}]

# core and top geometry
set die_height [expr {$rows * $row_height}]
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {$die_width - 2 * $margin}]
set utilization [expr {$cell_area / $core_width / $core_height}]
set top_height [expr {2 * $die_height + $column_channel + 2 * $inset}]
set top_width [expr {round(6 * $top_height / (4 * $site_width)) * 4 * $site_width}]
set middle [expr {$top_width - 2 * $die_width - 2 * $inset}]

# die and core areas
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# outline summary
utl::report [format "partition outline %.3f x %.3f um, core %.3f x %.3f um, cell area %.1f um2 with %d scan flops, %.1f%% utilization" \
  $die_width $die_height $core_width $core_height $cell_area $flops [expr {100 * $utilization}]]
utl::report [format "top %.3f x %.3f um, middle %.3f um for a bank row of %.3f um" $top_width $top_height $middle $bank_row]
