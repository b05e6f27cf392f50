set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_step 95.0
set tap_fanout 16
set leaf_size 20
set top_leaf_size 12
set cluster_extent 30.0
set ::trunk_created 0
source $::env(CRE_SCRIPTS)/clock_groups.tcl

# one trunk buffer
proc trunk_buffer {kind master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name trunk_${kind}_[incr ::trunk_created]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return [list [$inst findITerm A] $net]
}

# one leaf buffer per group
proc leaf_buffers {kind groups input} {
  set leaves {}
  foreach group $groups {
    set x [mean_of $group 1]
    set y [mean_of $group 2]
    lassign [trunk_buffer $kind BUFx12_ASAP7_75t_SL $x $y $input] leaf_input net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    lappend leaves [list $leaf_input $net $x $y]
  }
  return $leaves
}

# move leaves onto a net
proc hang {leaves net} {
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
    [lindex $leaf 0] connect $net
  }
}

# core_clk sinks
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set gates {}
set registers {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend registers [pin_centre $iterm]
  }
}
utl::report "trunk: [llength $gates] clock gates and [llength $registers] registers on core_clk"

# under the clock gates
set gate_leaves 0
set strays 0
set stray_distance 60.0
foreach gate $gates {
  # gated sinks
  set inst [$gate getInst]
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { utl::error FLW 990 "[$inst getName] drives a clock gate" }
    lappend sinks [pin_centre $iterm]
  }
  if {![llength $sinks]} continue

  # a stray register joins the rest of its gate's, or its leaf wire would set the latest arrival
  set middle_x [lindex [lsort -real [lmap sink $sinks { lindex $sink 1 }]] [expr {[llength $sinks] / 2}]]
  set middle_y [lindex [lsort -real [lmap sink $sinks { lindex $sink 2 }]] [expr {[llength $sinks] / 2}]]
  set sinks [lmap sink $sinks {
    lassign $sink iterm x y
    if {abs($x - $middle_x) + abs($y - $middle_y) > $stray_distance} {
      [$iterm getInst] setLocation [expr {round($middle_x * $dbu)}] [expr {round($middle_y * $dbu)}]
      incr strays
      pin_centre $iterm
    } else {
      set sink
    }
  }]
  # gate position and leaves
  $inst setLocation [expr {round(([mean_of $sinks 1] - 1.0) * $dbu)}] [expr {round([mean_of $sinks 2] * $dbu)}]
  set groups [bisect $sinks $leaf_size $cluster_extent]
  leaf_buffers gleaf $groups $gated
  incr gate_leaves [llength $groups]
}
utl::report "trunk: $gate_leaves leaf buffers under the clock gates, $strays registers moved to their gate's others"

# top leaves
set top_leaves {}
foreach gate $gates {
  lappend top_leaves [list $gate "" {*}[lrange [pin_centre $gate] 1 2]]
}
foreach leaf [leaf_buffers reg [bisect $registers $top_leaf_size $cluster_extent] $port_net] {
  lappend top_leaves $leaf
}

# trunk along the middle row
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMax]) / $dbu}]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set east [tcl::mathfunc::max {*}[lmap leaf $top_leaves { lindex $leaf 2 }]]
set positions [list [expr {$port_x + 1.0}]]
while {[lindex $positions end] + $trunk_step / 2.0 < $east} {
  lappend positions [expr {min([lindex $positions end] + $trunk_step, $east)}]
}

# express chain to the drain's column with no taps on the way, since every trunk load slows
# the latest branch
set stages {}
set ::trunk_stages {}
set net $port_net
foreach x [lrange $positions 0 end-1] {
  set net [lindex [trunk_buffer stage BUFx24_ASAP7_75t_SL $x $middle $net] 1]
  lappend stages $net
  lappend ::trunk_stages [list $net $x]
}
set net [lindex $stages 0]
set ::trunk_express {}
foreach x [lrange $positions 1 end] {
  set net [lindex [trunk_buffer express BUFx24_ASAP7_75t_SL $x [expr {$middle + 1.08}] $net] 1]
  lappend ::trunk_express [list $net $x]
}
lappend stages $net
set x [lindex $positions end]
utl::report "trunk: [llength $stages] stages to x = [format %.1f $x] um"

# taps per column and half of the die, through ribs of at most rib_fanout taps
# one rib for 32 taps (91 fF) took 57 ps on global-routing parasitics (run 32)
set rib_fanout 8
set columns {}
foreach leaf $top_leaves {
  set column [expr {max(0, min([llength $stages] - 1, int(floor(([lindex $leaf 2] - $port_x) / $trunk_step))))}]
  dict lappend columns [list $column [expr {[lindex $leaf 3] >= $middle}]] [list $leaf [lindex $leaf 2] [lindex $leaf 3]]
}
# ribs and taps
set taps 0
set ribs 0
set ::trunk_taps {}
dict for {key items} $columns {
  set stage [lindex $stages [lindex $key 0]]
  set y [expr {([mean_of $items 2] + $middle) / 2.0}]
  set groups [bisect $items $tap_fanout]
  set sites [lmap group $groups { list $group [mean_of $group 1] [expr {([mean_of $group 2] + $y) / 2.0}] }]
  foreach rib_group [bisect $sites $rib_fanout] {
    set feed $stage
    if {[llength $groups] > 1} {
      set feed [lindex [trunk_buffer rib BUFx24_ASAP7_75t_SL [mean_of $rib_group 1] [expr {([mean_of $rib_group 2] + $middle) / 2.0}] $stage] 1]
      incr ribs
    }
    foreach site $rib_group {
      lassign $site group tap_x tap_y
      lassign [trunk_buffer tap BUFx16f_ASAP7_75t_SL $tap_x $tap_y $feed] tap_input tap
      hang [lmap item $group { lindex $item 0 }] $tap
      lappend ::trunk_taps $tap_input
      incr taps
    }
  }
}
utl::report "trunk: $taps taps on $ribs ribs"
