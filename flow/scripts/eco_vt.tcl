source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# database in and out
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT_DIR)
file mkdir $output
read_db $input.odb
set block [ord::get_db_block]
set db [ord::get_db]

# pin shapes of a master
proc shapes {master} {
  set found [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $found
}

# faster flavour behind each port
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
foreach port $::env(ECO_VT_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 960 "no port $port" }
  set loads [lsearch -all -inline -not [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] {}]
  if {[llength $loads] != 1} { utl::error FLW 961 "$port drives [llength $loads] cells, not one" }
  set inst [[lindex $loads 0] getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set swapped [string map $faster $name]
  if {$swapped eq $name} { utl::error FLW 962 "[$inst getName] ($name) has no faster flavour" }
  set other [$db findMaster $swapped]
  if {$other eq "NULL"} { utl::error FLW 963 "no master $swapped" }
  if {[shapes $master] ne [shapes $other]} { utl::error FLW 964 "$name and $swapped differ in footprint" }
  $inst swapMaster $other
  utl::report "eco vt: $port drives [$inst getName], now $swapped (was $name)"
}

# final views
write_db $output/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $output/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $output/6_final.v
# parasitics and constraints unchanged
file copy -force $input.spef $output/6_final.spef
file copy -force $input.sdc $output/6_final.sdc
