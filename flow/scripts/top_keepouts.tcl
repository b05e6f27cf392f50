# A 2 um keep-out around every macro keeps standard cells off its pins. It is
# added after the macro placer, which counts blockages as occupied area.
set block [ord::get_db_block]
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Routing obstructions over each partition on M1 to M3. The partition's
# abstract leaves M2 and M3 open in a strip along its top edge, and the top's
# router ran wires there that short to the partition's own (run 11). The
# partition's pins are on M4 and M5, so these layers stay open for them.
set tech [[ord::get_db] getTech]
set obstructions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cre_chan"} continue
  set box [$inst getBBox]
  foreach name {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr obstructions
  }
}
utl::report "$obstructions routing obstructions over the partitions on M1 to M3"
