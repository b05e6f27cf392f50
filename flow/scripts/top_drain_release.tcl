# release the held read end for legalisation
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
# one driver at the read end's east edge replaces the buffers to each port, and its wire
# over u_ch3 is dont_touch, because repair took out or misplaced its repeaters (run 32)
set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set core [$block getCoreArea]
set driver_x [$core xMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "cre_chan" && [$box xMin] > ([$core xMin] + [$core xMax]) / 2} {
    set driver_x [expr {min($driver_x, [$box xMin] - round(2.0 * $dbu))}]
  }
}
set south_edge [$core yMin]
set north_edge [expr {[$core yMax] - [$driver_master getHeight]}]

# input drivers at the east end of the channel between the east partitions, since a port
# driver over 290 um of detour to the read end gave drn_ready 0.48 ns of slew at SS (run 35)
set channel_south [$core yMin]
set channel_north [$core yMax]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne "cre_chan" || [$box xMin] < ([$core xMin] + [$core xMax]) / 2} continue
  if {[$box yMax] < $centre_y} {
    set channel_south [expr {max($channel_south, [$box yMax] + round(2.0 * $dbu))}]
  } else {
    set channel_north [expr {min($channel_north, [$box yMin] - round(2.0 * $dbu) - [$driver_master getHeight])}]
  }
}
if {$channel_north < $channel_south} { utl::error FLW 935 "no channel between the east partitions" }
set input_x [expr {[$core xMax] - [$driver_master getWidth] - round(1.0 * $dbu)}]
# net helpers
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
# every drn_* port
set drivers 0
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match drn_* [$bterm getName]]} continue
  set port_net [$bterm getNet]
  set buffers {}
  set middle_nets {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    # output: buffers back from the port
    set net $port_net
    set expected 0
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [net_loads $net]] != $expected} break
      if {$net ne $port_net} { lappend middle_nets $net }
      lappend buffers [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
      set expected 1
    }
    set logic_net $net
  } else {
    # input: buffers forward from the port
    set net $port_net
    while {1} {
      set loads [net_loads $net]
      if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} break
      if {$net ne $port_net} { lappend middle_nets $net }
      set buffer [[lindex $loads 0] getInst]
      lappend buffers $buffer
      set net [[$buffer findITerm Y] getNet]
    }
    set logic_net $net
  }
  # remove the old buffers
  foreach buffer $buffers { odb::dbInst_destroy $buffer }
  foreach net $middle_nets { odb::dbNet_destroy $net }
  incr removed [llength $buffers]
  # own net for the port
  if {$logic_net eq $port_net} {
    $bterm disconnect
    set port_net [odb::dbNet_create $block "[regsub -all {\[([0-9]+)\]} [$bterm getName] {_\1}]_port"]
    $bterm connect $port_net
  }
  # driver at the read end, or in the channel for an input
  # names without the bus index's brackets, which the timer cannot find in a SPEF
  lassign [$bterm getFirstPinLocation] found port_x port_y
  set inst [odb::dbInst_create $block $driver_master "[regsub -all {\[([0-9]+)\]} [$bterm getName] {_\1}]_driver"]
  if {[$bterm getIoType] eq "OUTPUT"} {
    $inst setLocation [expr {$driver_x - [$driver_master getWidth]}] [expr {min(max($port_y, $south_edge), $north_edge)}]
  } else {
    $inst setLocation $input_x [expr {min(max($port_y, $channel_south), $channel_north)}]
  }
  $inst setPlacementStatus PLACED
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$inst findITerm A] connect $logic_net
    [$inst findITerm Y] connect $port_net
  } else {
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $logic_net
  }
  $port_net setDoNotTouch 1
  incr drivers
}
utl::report "drn_* ports: $removed buffers removed, $drivers port drivers at x = [format %.1f [expr {double($driver_x) / $dbu}]] um, inputs' at [format %.1f [expr {double($input_x) / $dbu}]] um"
# supplies for new drivers
source $::env(CRE_SCRIPTS)/global_connect.tcl
