set block [ord::get_db_block]

# repeaters on clock wires over 100 um, since the tree builder left a 140 um ring_clk
# leaf wire at 177 ps of slew (run 11)
repair_clock_nets -max_wire_length 100

# the trunk's balance sets the SRAM offsets itself, so the schedule step is skipped
if {[info exists ::env(CORE_CLOCK_TREE)] && $::env(CORE_CLOCK_TREE) eq "trunk"} {
  source $::env(CRE_SCRIPTS)/top_trunk_balance.tcl
  set ::env(SKEW_SCHEDULE) ""
}

# SRAM clock pins onto the nearest leaf

# driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# port behind a net
proc tree_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}

# core_clk leaf nets, which clock only registers
# gate inputs and the builder's delay chain arrive early and would skew an SRAM's offset
set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks 0
  set others 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(SDFH|DFFH)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    } else {
      incr others
    }
  }
  if {$sinks == 0 || $others > 0 || [tree_root $net] ne "core_clk"} continue
  lappend leaves [list $net {*}[[$driver getInst] getLocation]]
}
if {[llength $leaves] == 0} { utl::error FLW 920 "no core_clk leaf net found" }

# nearest leaf per SRAM
foreach iterm $::sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::report [format "%s clk on %s, %.1f um from its buffer" [[$iterm getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# partition feed, repair, report
source $::env(CRE_SCRIPTS)/partition_feed.tcl
source $::env(CRE_SCRIPTS)/post_cts.tcl
source $::env(CRE_SCRIPTS)/clock_report.tcl
