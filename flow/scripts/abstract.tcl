# one corner per session, because with several loaded write_timing_model gives every
# view the slow clock-to-output
set view_corner $::env(ABSTRACT_CORNER)
set ::env(CORNERS) $view_corner
set ::cre_abstract 1

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# parasitics before the SDC, whose port budgets read the clock arrivals
set source_stage [string index $::env(ABSTRACT_SOURCE) 0]
if {$source_stage >= 6} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(CRE_SCRIPTS)/rc.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {$source_stage >= 4}]
read_sdc $::env(CRE_SDC)

write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
