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

# timing view
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  set lef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # obstructions over the whole outline, since the writer's box follows the routed wires
  # (0.517 um at global routing, 0.139 um routed, run 33) and the top placed on the one
  # view must be routed on the other
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  # read the LEF
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  # widen each OBS layer
  set in_obs 0
  set boxes 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^\s*LAYER\s} $line]} { set widened 0 }
    # one box a layer, whatever number of boxes the writer gave
    if {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      if {$widened} continue
      set line "$indent$outline"
      set widened 1
      incr boxes
    }
    lappend out $line
  }
  if {!$boxes} { utl::error FLW 960 "$lef has no obstruction to widen" }
  # write it back
  set file [open $lef w]
  puts -nonewline $file [join $out \n]
  close $file
  utl::report "abstract: $boxes obstructions widened to the outline, $outline"
}
