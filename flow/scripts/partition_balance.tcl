set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_master BUFx2_ASAP7_75t_R
set tolerance 10.0

# partition tree paths in ps
set view ""
foreach file $::env(ADDITIONAL_LIBS) {
  if {[string match *cre_chan_slow.lib [file tail $file]]} { set view $file }
}
if {$view eq ""} { utl::error FLW 960 "no slow timing view of cre_chan among ADDITIONAL_LIBS" }
# read the timing view
set channel [open $view]
set text [read $channel]
close $channel
# mean tree path per clock
set tree_path {}
foreach clock {core_clk ring_clk} {
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} { utl::error FLW 961 "$clock has no pin in $view" }
  set times {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    set found [regexp -start $start $pattern $text -> value]
    if {!$found} { utl::error FLW 962 "no ${kind}_clock_tree_path for $clock in $view" }
    lappend times $value
  }
  dict set tree_path $clock [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# slow arrival at a pin
proc pin_arrival {iterm clock} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock slow]} { utl::error FLW 963 "no $clock arrival at [get_full_name $pin]" }
  return [expr {1e12 * [dict get $times $clock slow]}]
}

# delay buffers in front of the partition clock pins until their flops reach the aim
# the aim is the latest of the top's registers and the partitions, so that the partitions
# also meet each other
set added 0
foreach clock {core_clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name registers means
  set registers_mean [expr {1e12 * [dict get $means slow]}]
  # partition instances
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cre_chan"} { lappend partitions $inst }
  }
  # latest flops set the aim
  set target $registers_mean
  foreach inst $partitions {
    set target [expr {max($target, [pin_arrival [$inst findITerm $clock] $clock] + [dict get $tree_path $clock])}]
  }
  # buffers per partition
  foreach inst $partitions {
    set iterm [$inst findITerm $clock]
    set before [expr {[pin_arrival $iterm $clock] + [dict get $tree_path $clock]}]
    set flops $before
    set chain 0
    while {$target - $flops > $tolerance} {
      if {$chain == 20} { utl::error FLW 964 "[$inst getName]/$clock: 20 balance buffers leave it [format %.1f [expr {$target - $flops}]] ps early" }
      set net [$iterm getNet]
      set driver [[lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0] getInst]
      lassign [$driver getLocation] x y
      set name [$inst getName]_${clock}_balance$chain
      # the feed is held against repair, and insert_buffer leaves a held net alone
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      insert_buffer -buffer_cell $balance_master -load_pins [get_pins [$inst getName]/$clock] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
      $net setDoNotTouch $held
      # hold the new feed
      set new_net [$iterm getNet]
      $new_net setDoNotTouch 1
      foreach other [$new_net getITerms] {
        if {[$other isOutputSignal]} { [$other getInst] setDoNotTouch 1 }
      }
      incr chain
      incr added
      # update and measure
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set flops [expr {[pin_arrival $iterm $clock] + [dict get $tree_path $clock]}]
    }
    utl::report [format "partition balance %s/%s: flops at %.1f ps, then %.1f ps with %d buffers, aim %.1f ps, registers at %.1f ps" \
      [$inst getName] $clock $before $flops $chain $target $registers_mean]
  }
}
utl::report "partition balance: $added buffers"
