# the drain's read end, held during global placement, is legalised from here on
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus PLACED
  incr released
}
utl::report "$released held cells released for legalisation"

# drn_* port wires
# The wires from the read end to the east edge run about 180 um through the
# east channel, and the repair after global routing left the outputs 72 ps short
# without these repeaters (run 32). Each wire between a port buffer and the
# register beyond it takes repeaters at most 45 um apart.
set repeater [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set spacing 45.0
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set repeaters 0
foreach bterm [$block getBTerms] {
  if {![string match drn_* [$bterm getName]]} continue
  set port_net [$bterm getNet]
  # the port buffer, and the net on its far side
  set buffer ""
  foreach iterm [$port_net getITerms] { set buffer [$iterm getInst] }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} continue
  # An output register's QN may also feed the next flop's scan input, so only the
  # port buffer's own pin moves to the chain, and for an input the farthest load.
  set driver ""
  set load ""
  if {[$bterm getIoType] eq "OUTPUT"} {
    set load [$buffer findITerm A]
    set net [$load getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
  } else {
    set driver [$buffer findITerm Y]
    set net [$driver getNet]
    lassign [pin_xy $driver] x0 y0
    set farthest -1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [pin_xy $iterm] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$distance > $farthest} {
        set farthest $distance
        set load $iterm
      }
    }
  }
  if {$driver eq "" || $load eq ""} continue
  lassign [pin_xy $driver] x0 y0
  lassign [pin_xy $load] x1 y1
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set steps [expr {int(ceil($length / $spacing))}]
  if {$steps < 2} continue
  # the load moves to the end of a chain that starts on the old net
  set input $net
  $load disconnect
  for {set step 1} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set inst [odb::dbInst_create $block $repeater "[$bterm getName]_repeater$step"]
    $inst setLocation [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block "[$bterm getName]_repeater${step}_net"]
    [$inst findITerm Y] connect $input
    incr repeaters
  }
  $load connect $input
}
utl::report "$repeaters repeaters on the drn_* port wires"
source $::env(CRE_SCRIPTS)/global_connect.tcl
