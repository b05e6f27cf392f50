source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# final database
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# constraints as sign-off reads them
unset -nocomplain ::env(CRE_FLOW)
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
cd $::env(CRE_ROOT)
read_sdc constraints/$::env(DESIGN_NAME).$mode.sdc

# propagated clocks, which the project's SDCs leave to the flow
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# this level's schedule rows
set rows {}
set table [open $::env(CRE_ROOT)/flow/skew_schedule.csv]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] level clock pattern
  if {$level eq $::env(DESIGN_NAME)} { lappend rows [list $clock $pattern] }
}
close $table

# one line per row
set output [open $::env(HANDOFF_SKEW) w]
puts $output "pins\tclock\tmode\tsinks\tachieved_ps\taffected_pins\thold_slow_ps\thold_fast_ps"
foreach row $rows {
  lassign $row clock pattern

  # partition clock pins belong to their own level
  set group {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "cre_chan"} continue
    if {[string match $pattern [string map {\\ {}} [get_full_name $pin]]]} { lappend group $pin }
  }
  if {![llength $group]} { error "skew schedule pins $pattern match no register clock pin" }
  set group_names [lmap pin $group { get_full_name $pin }]

  # achieved offset
  set achieved -
  if {[llength [get_clocks -quiet $clock]]} {
    set group_total 0.0
    set group_count 0
    set other_total 0.0
    set other_count 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
      if {[get_property [$pin instance] ref_name] eq "cre_chan"} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[get_full_name $pin] in $group_names} {
        set group_total [expr {$group_total + $arrival}]
        incr group_count
      } else {
        set other_total [expr {$other_total + $arrival}]
        incr other_count
      }
    }
    if {$group_count != [llength $group] || $other_count == 0} {
      error "$clock reaches $group_count of the [llength $group] pins of $pattern and $other_count other sinks"
    }
    set achieved [format %.1f [expr {$group_total / $group_count - $other_total / $other_count}]]
  }

  # hold at offset inputs
  set affected {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $group] -filter "direction == input"] {
    if {[get_full_name $pin] ni $group_names} { lappend affected $pin }
  }
  set holds {}
  foreach scene {slow fast} {
    set worst ""
    foreach end [find_timing_paths -path_delay min -to $affected -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no hold path into the inputs of $pattern at the $scene corner in $mode" }
    lappend holds [format %.1f $worst]
  }
  puts $output [join [list $pattern $clock $mode [llength $group] $achieved [llength $affected] {*}$holds] \t]
}
close $output
