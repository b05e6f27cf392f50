# split clock gates of more than 16 registers, since the tree under a 131-register drain
# gate took two buffer levels and about 165 ps (run 31)
source $::env(CRE_SCRIPTS)/clock_groups.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_fanout 16
set gate_extent 30.0

# clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
# split by location
set split 0
set copies 0
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [pin_centre $iterm] }
  }
  if {[llength $sinks] <= $gate_fanout} continue
  set groups [bisect $sinks $gate_fanout $gate_extent]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$index"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      incr copies
    }
    $gate setLocation [expr {round(([mean_of $group 1] - 1.0) * $dbu)}] [expr {round([mean_of $group 2] * $dbu)}]
    $gate setPlacementStatus PLACED
    incr index
  }
  incr split
}
# supplies and summary
global_connect
utl::report "gate split: $split clock gates over $gate_fanout registers, $copies copies"
