# 2 um macro keep-outs, added after the macro placer because it counts blockages as
# occupied area
set block [ord::get_db_block]
set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# M1 to M3 routing obstructions over each partition, because the top routed wires into
# the abstract's open M2 and M3 strip and shorted them (run 11)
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
