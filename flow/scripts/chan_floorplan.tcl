# partition outline from the starting utilization at the fixed height
set utilization 0.58
set die_height 35.100
set margin 0.540

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area with every flop already in its scan version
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

set site_width 0.054
set core_height [expr {$die_height - 2 * $margin}]
set core_width [expr {$cell_area / $utilization / $core_height}]
set core_width [expr {ceil($core_width / (4 * $site_width)) * 4 * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report [format "partition outline %.3f x %.3f um, core %.3f x %.3f um, cell area %.1f um2 with %d scan flops" \
  $die_width $die_height $core_width $core_height $cell_area $flops]
