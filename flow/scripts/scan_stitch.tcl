set block [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

# clock port behind a pin
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# driver behind buffers and inverters
proc data_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list inst $inst]
  }
}

# scan flops by clock domain
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    utl::error FLW 902 "no clock port found behind [$inst getName]"
  }
  dict set domain $inst $source
  dict lappend flops $source $inst
}

# synchroniser first stages and port flops never end a chain, since their output would
# then reach a port
set no_end {}
foreach inst [dict keys $domain] {
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} continue
  lassign [data_source $d_net] kind source
  if {$kind eq "port"} {
    dict set no_end $inst 1
  } elseif {$kind eq "inst" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
    dict set no_end $inst 1
  }
}

# flop location
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# chain order by clock group (SCAN_ORDER = clock_group)
# each gated branch stays in one run, because a hop between gated and ungated leaves
# needs hold buffers
proc group_order {members} {
  set column [expr {round($::env(SCAN_GROUP_COLUMN) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set groups {}
  foreach member $members {
    lassign $member inst x y
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
    }
    set key [expr {$gated ? "gate [$net getName]" : "column [expr {$x / $column}]"}]
    dict lappend groups $key $member
  }
  set runs {}
  dict for {key group} $groups {
    set sum 0
    foreach member $group { incr sum [lindex $member 1] }
    lappend runs [list [expr {$sum / [llength $group]}] $group]
  }
  set order {}
  set here_x 0
  set here_y 0
  foreach run [lsort -integer -index 0 $runs] {
    set left [lindex $run 1]
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 1] - $here_x) + abs([lindex $member 2] - $here_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set member [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order [lindex $member 0]
      lassign [lrange $member 1 2] here_x here_y
    }
  }
  utl::report "scan order: [llength $members] flops in [llength $runs] clock groups"
  return $order
}
# clock group order switch
set by_group [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "clock_group"}]

# otherwise bands of equal flop count, each chain out along the upper half and back along
# the lower, so that both ends lie near the scan ports
set from_east [expr {$::env(SCAN_PORT_EDGE) eq "east"}]
set order {}
foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all -exact $chain_clocks $clock]
  if {![dict exists $flops $clock]} {
    utl::error FLW 903 "chains [join $chains ,] are planned for $clock, which clocks no scan flop"
  }
  set members {}
  foreach inst [dict get $flops $clock] {
    lappend members [list $inst {*}[location $inst]]
  }
  set members [lsort -integer -index 2 $members]
  set count [llength $members]
  set bands [llength $chains]
  if {$by_group} {
    set sequence [group_order $members]
    for {set band 0} {$band < $bands} {incr band} {
      set first [expr {$band * $count / $bands}]
      set last [expr {($band + 1) * $count / $bands - 1}]
      dict set order [lindex $chains $band] [lrange $sequence $first $last]
    }
    continue
  }
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set slice [lrange $members $first $last]
    set half [expr {[llength $slice] / 2}]
    set outward [expr {$from_east ? "-decreasing" : "-increasing"}]
    set inward [expr {$from_east ? "-increasing" : "-decreasing"}]
    set lower [lsort -integer $inward -index 1 [lrange $slice 0 [expr {$half - 1}]]]
    set upper [lsort -integer $outward -index 1 [lrange $slice $half end]]
    set chain {}
    foreach member [concat $upper $lower] { lappend chain [lindex $member 0] }
    dict set order [lindex $chains $band] $chain
  }
}
# every clock has a chain
foreach clock [dict keys $flops] {
  if {$clock ni $chain_clocks} {
    utl::error FLW 904 "$clock clocks scan flops but has no chain"
  }
}

# chain connections
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# stitch each chain
set index 0
foreach chain_index [lsort -integer [dict keys $order]] {
  set chain [dict get $order $chain_index]
  while {[dict exists $no_end [lindex $chain end]]} {
    set position [expr {[llength $chain] - 2}]
    while {$position >= 0 && [dict exists $no_end [lindex $chain $position]]} { incr position -1 }
    if {$position < 0} { utl::error FLW 905 "chain $chain_index holds only synchroniser first stages" }
    set moved [lindex $chain $position]
    set chain [concat [lreplace $chain $position $position] [list $moved]]
  }

  # chain input
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain_index"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # the scan output was tied low in the netlist
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set iterms [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $iterms] <= 1} {
      foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
      }
      if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
  }
  $scan_out connect $net

  # chain report
  set ends_in [lindex $chain 0]
  utl::report "scan chain $chain_index: [llength $chain] flops on [dict get $domain $ends_in], from [$ends_in getName] to [[lindex $chain end] getName]"
}
