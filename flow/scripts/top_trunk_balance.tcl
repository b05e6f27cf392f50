# clock wires are estimated on M5 (rc.tcl), because balancing on M7 estimates spread the
# branches from 337 to 450 ps (run 32)
set block [ord::get_db_block]
set stage_delay 22.0
set ::delay_created 0

# sinks below a buffer
proc below {inst} {
  set sinks {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} continue
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[regexp {^(BUF|ICG)} [get_property [$load instance] ref_name]]} {
        set sinks [concat $sinks [below [$load instance]]]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# latest arrival of pins
proc latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
}

# buffer chain before a pin
proc delay_chain {inst pin_name count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db_inst [sta::sta_to_db_inst $inst]
  set iterm [$db_inst findITerm $pin_name]
  set net [$iterm getNet]
  lassign [$db_inst getLocation] x y
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set name trunk_delay_[incr ::delay_created]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

# timing refresh
proc timing_update {} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  read_sdc $::env(CRE_SDC)
  set_propagated_clock [all_clocks]
}

# balance units
set taps [lmap iterm $::trunk_taps { [$iterm getInst] getName }]
set units {}
foreach tap $taps {
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $tap/Y]] -filter "direction == input"] {
    set inst [$load instance]
    set pin_name [expr {[string match ICG* [get_property $inst ref_name]] ? "CLK" : "A"}]
    dict lappend units $tap [list $inst $pin_name [below $inst]]
  }
}

# tap level, then unit level
set ::clock_tree_built 1
foreach level {tap unit} {
  timing_update
  # latest member sets the target
  set target 0.0
  set late {}
  dict for {tap members} $units {
    foreach member $members {
      set value [latest [lindex $member 2]]
      dict set late $tap [lindex $member 0] $value
      set target [expr {max($target, $value)}]
    }
  }
  # delays to the target
  set added 0
  dict for {tap members} $units {
    if {$level eq "tap"} {
      set tap_late [tcl::mathfunc::max {*}[dict values [dict get $late $tap]]]
      set count [expr {int(floor(($target - $tap_late) / $stage_delay))}]
      if {$count > 0} {
        delay_chain [get_cells $tap] A $count
        incr added $count
      }
      continue
    }
    foreach member $members {
      set count [expr {int(floor(($target - [dict get $late $tap [lindex $member 0]]) / $stage_delay))}]
      if {$count > 0} {
        delay_chain [lindex $member 0] [lindex $member 1] $count
        incr added $count
      }
    }
  }
  utl::report [format "trunk balance, %s level: latest %.1f ps, %d delay buffers" $level $target $added]
}
# branch spread after balance
detailed_placement
timing_update
set values {}
dict for {tap members} $units {
  foreach member $members { lappend values [latest [lindex $member 2]] }
}
utl::report [format "trunk balance: branches from %.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# SRAM clock pins
# each takes a BUFx12 chain from the last trunk stage, aimed 100 ps before the registers
set latencies {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
  if {[get_property [$pin instance] ref_name] eq "cre_chan"} continue
  lappend latencies [get_property $pin arrival_max_rise]
}
# chain target
set target [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies]) - 100.0}]
set dbu [$block getDbUnitsPerMicron]
set chains {}
foreach iterm $::sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set feed ""
  foreach entry $::trunk_stages {
    lassign $entry net stage_x
    set arrival [get_property [get_pins [string range [$net getName] 0 end-4]/Y] arrival_max_rise]
    if {$stage_x <= $x && $arrival + 2 * $stage_delay <= $target} {
      set feed $net
      set feed_arrival $arrival
      set feed_x $stage_x
    }
  }
  if {$feed eq ""} { utl::error FLW 995 "no trunk stage early enough for [[$iterm getInst] getName]" }
  # chain toward the pin
  set net $feed
  set count [expr {int(floor(($target - $feed_arrival - $stage_delay) / $stage_delay))}]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu}]
  set buffers {}
  for {set stage 0} {$stage <= $count} {incr stage} {
    set name trunk_delay_[incr ::delay_created]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] $name]
    set share [expr {($stage + 1.0) / ($count + 1.0)}]
    $buffer setLocation [expr {round(($feed_x + ($x - $feed_x) * $share) * $dbu)}] [expr {round(($middle + ($y - $middle) * $share) * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
  }
  $iterm connect $net
  lappend chains [list $iterm $buffers $feed_arrival]
}
# trim late chains, one buffer a round
for {set round 0} {$round < 6} {incr round} {
  timing_update
  set trimmed 0
  set kept {}
  foreach chain $chains {
    lassign $chain iterm buffers feed_arrival
    set pin [get_pins "[[$iterm getInst] getName]/clk"]
    if {[llength $buffers] > 1 && [get_property $pin arrival_max_rise] > $target + 10.0} {
      # drop the last buffer
      set last [lindex $buffers end]
      set input [[$last findITerm A] getNet]
      set output [[$last findITerm Y] getNet]
      $iterm disconnect
      odb::dbInst_destroy $last
      odb::dbNet_destroy $output
      $iterm connect $input
      set buffers [lrange $buffers 0 end-1]
      incr trimmed
    }
    lappend kept [list $iterm $buffers $feed_arrival]
  }
  set chains $kept
  if {$trimmed == 0} break
}
# chain report
foreach chain $chains {
  lassign $chain iterm buffers feed_arrival
  set pin [get_pins "[[$iterm getInst] getName]/clk"]
  utl::report [format "trunk: %s clk %d buffers from the stage at %.1f ps, %.1f ps for %.1f ps" \
    [[$iterm getInst] getName] [llength $buffers] $feed_arrival [get_property $pin arrival_max_rise] $target]
}
set ::sram_clock_pins {}
detailed_placement
