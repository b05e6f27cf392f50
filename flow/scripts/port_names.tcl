source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(NAMES_DIR)
read_db $results/6_final.odb
set block [ord::get_db_block]

# a net that keeps a port's name after the port moved to a copy of its driver gives the
# port two drivers in the written netlist (drn_valid, run 35)
set renamed 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$port getNet]} continue
  set new ${name}_internal
  if {[$block findNet $new] ne "NULL"} { utl::error FLW 970 "a net $new exists already" }
  $net rename $new
  utl::report "names: net $name, not the port's own net, renamed $new"
  incr renamed
}

# port drivers and port nets named with a bus index inside (drn_data[84]_driver) are not
# found by the timer in extracted parasitics (STA-1648, run 35), so the index loses its
# brackets
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {![regexp {^([A-Za-z_]+)\[([0-9]+)\]_(driver|port)$} $name -> bus index suffix]} continue
  set new ${bus}_${index}_$suffix
  if {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
    utl::error FLW 971 "a name $new exists already"
  }
  $object rename $new
  incr renamed
}
utl::report "names: $renamed nets and instances renamed"
if {!$renamed} exit

# database and DEF before extraction, which drops the router's minimum-area patches
write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v

# parasitics under the new names
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
