source $::env(SCRIPTS_DIR)/load.tcl
# database and constraints
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "3_3_place_gp.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
# failure reporting
set failures 0
proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

# committed SDC on the stitched netlist
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $odb]
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$read_error} { fail "reading $sdc: $message" }
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|no objects|empty} $line]} { fail "constraint matches nothing: $line" }
}
# placement parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained endpoints and clocks
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (is|are) (\d+) (.*)$} $line -> verb count what]} { fail "check_setup: $count $what" }
}

# macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} { fail "macro $name is not placed" ; continue }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { fail "macro $name is rotated ([$inst getOrient])" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supply pins and nets
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected to a $type net"
    }
  }
}
# supply nets
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { fail "no supply net $name" ; continue }
  if {[llength [$net getBTerms]] == 0} { fail "supply net $name has no block pin" }
  if {[llength [$net getSWires]] == 0} { fail "supply net $name has no grid" }
}

# exit status
puts "ci_checks: $failures failures on $odb"
if {$failures} { exit 1 }
