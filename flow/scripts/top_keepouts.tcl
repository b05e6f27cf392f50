# A 2 um keep-out around every macro keeps standard cells off its pins. It is
# added after the macro placer, which counts blockages as occupied area.
set block [ord::get_db_block]
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
