# a repair session may name its corner (FILE:SS or FILE:FF) and then loads that corner
# alone, because the shift budget differs by corner and one SDC read serves every corner
if {[regexp {^(.*):(SS|FF)$} $::env(CRE_SDC) -> sdc_file sdc_corner]} {
  set ::env(CRE_SDC) $sdc_file
  if {$::env(ECO_PHASE) eq "repair"} {
    set ::env(CRE_CORNER) $sdc_corner
    set ::env(CORNERS) [dict get {SS slow FF fast} $sdc_corner]
  }
}

# platform and liberty
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# phase and inputs
set input $::env(ECO_INPUT)
# this script, for a route retried in a session of its own
set eco_script [file normalize [info script]]
set output $::env(ECO_OUTPUT_DIR)
set phase $::env(ECO_PHASE)
if {$phase ni {repair route finish}} { utl::error FLW 943 "ECO_PHASE is $phase, not repair, route or finish" }
# a level's own steps at named points of the ECO (ECO_HOOK): a procedure eco_hook_POINT,
# called at the global level's variables
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  if {![file exists $::env(ECO_HOOK)]} { utl::error FLW 908 "ECO_HOOK $::env(ECO_HOOK) does not exist" }
  source $::env(ECO_HOOK)
}
proc eco_hook {point} {
  if {[info commands ::eco_hook_$point] ne ""} { ::eco_hook_$point }
}
foreach suffix {odb spef} {
  if {![file exists $input.$suffix]} { utl::error FLW 940 "ECO input $input.$suffix does not exist" }
}
file mkdir $output
# routed input's cells
set states_file $output/eco_before.tcl
# database of the last repair
set repaired $output/eco_repaired.odb

# one SPEF per corner
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# slack summary line
proc report_slack {label} {
  set corners $::env(CORNERS)
  set late [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]
  set text [format "eco %s: setup %.1f ps, tns %.1f ps at %s" $label \
    [sta::worst_slack -corner $late -max] [sta::total_negative_slack -corner $late -max] $late]
  foreach corner $corners {
    append text [format ", hold %.1f ps at %s" [sta::worst_slack -corner $corner -min] $corner]
  }
  utl::report $text
}

# master size and pin shapes
proc footprint {name} {
  if {![info exists ::footprints($name)]} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 944 "no master $name" }
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set ::footprints($name) $shapes
  }
  return $::footprints($name)
}

# instance states
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# unchanged for routing
proc same_state {a b} {
  lassign $a master_a location_a orient_a pins_a
  lassign $b master_b location_b orient_b pins_b
  return [expr {[footprint $master_a] eq [footprint $master_b] && $location_a eq $location_b
    && $orient_a eq $orient_b && $pins_a eq $pins_b}]
}

# nets to route again
proc touched_nets {before} {
  set touched {}
  dict for {name state} [instance_states] {
    if {![dict exists $before $name]} {
      foreach {pin net} [lindex $state 3] { dict set touched $net 1 }
      continue
    }
    set old [dict get $before $name]
    if {[same_state $old $state]} continue
    lassign $old master_a location_a orient_a pins_a
    lassign $state master_b location_b orient_b pins_b
    if {[footprint $master_a] ne [footprint $master_b] || $location_a ne $location_b || $orient_a ne $orient_b} {
      foreach {pin net} $pins_b { dict set touched $net 1 }
      continue
    }
    set was [dict create {*}$pins_a]
    set now [dict create {*}$pins_b]
    foreach pin [lsort -unique [concat [dict keys $was] [dict keys $now]]] {
      set a [expr {[dict exists $was $pin] ? [dict get $was $pin] : ""}]
      set b [expr {[dict exists $now $pin] ? [dict get $now $pin] : ""}]
      if {$a eq $b} continue
      if {$a ne ""} { dict set touched $a 1 }
      if {$b ne ""} { dict set touched $b 1 }
    }
  }
  return $touched
}

# SPEF without the changed nets
proc filter_spef {from to nets} {
  # names are compared without the SPEF's escapes
  set wanted {}
  foreach net [dict keys $nets] { dict set wanted [string map {\\ {}} $net] 1 }
  set in [open $from]
  set out [open $to w]
  set names {}
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set key [lindex $line 1]
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      set skip [dict exists $wanted [string map {\\ {}} $name]]
      if {$skip} { incr dropped }
    } elseif {$skip} {
      if {[string match {\*END*} $line]} { set skip 0 }
      continue
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      dict set names $key $name
    }
    if {!$skip} { puts $out $line }
  }
  close $in
  close $out
  return $dropped
}

# loads of held nets that lie outside the held cone and miss hold go behind a buffer of
# their own, since a held net takes no hold buffer and a register that shares it (the ech
# reset's synchroniser before q_snap_req, run 41) would keep its miss
proc split_held_loads {held} {
  set names {}
  foreach net $held { dict set names [$net getName] 1 }
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
  set split 0
  sta::worst_slack_cmd min
  foreach net $held {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      # a load split off by an earlier session takes its hold buffers behind it
      if {[string match eco_split_* [[$iterm getInst] getName]]} continue
      # a load whose output stays in the cone is part of it
      set inside 0
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [dict exists $names [[$out getNet] getName]]} { set inside 1 }
      }
      if {$inside} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} { utl::error FLW 900 "no single pin $name" }
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack >= $margin} continue
      lappend loads $pin
    }
    if {![llength $loads]} continue
    lassign [pin_center [lindex $loads 0]] x y
    $net setDoNotTouch 0
    set inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
      -buffer_name eco_split_ -net_name eco_split_net_]
    $net setDoNotTouch 1
    foreach p [get_pins -of_objects $inst] { est::estimate_parasitic_net [get_nets -of_objects $p] }
    utl::report [format "eco: %d loads of held net %s go behind %s for hold" [llength $loads] [$net getName] [get_full_name $inst]]
    incr split
  }
  return $split
}

# path step over a wire
proc is_wire {from to} {
  set out [expr {[$from is_top_level_port] ? "input" : "output"}]
  set in [expr {[$to is_top_level_port] ? "output" : "input"}]
  return [expr {[get_property $from direction] eq $out && [get_property $to direction] eq $in}]
}

# pin centre in um
proc pin_center {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set term [$block findBTerm [get_full_name $pin]]
  } else {
    set term [sta::sta_to_db_pin $pin]
  }
  if {$term eq "NULL" || $term eq ""} { return "" }
  set box [$term getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# block masters are swapped for their current LEF with the pins' wires kept, since the
# partition's own ECOs move its obstructions after the top is routed
proc block_shapes {master} {
  set shapes [list [list size [$master getWidth] [$master getHeight]]]
  foreach box [$master getObstructions] {
    if {[$box isVia]} continue
    lappend shapes [list obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        lappend shapes [list pin [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# block LEF refresh
proc refresh_block_lefs {output} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock]} continue
      set name [$master getName]
      set lef [lsearch -inline [split $::env(ADDITIONAL_LEFS)] */$name.lef]
      if {$lef eq ""} { utl::error FLW 953 "no LEF for the block $name among ADDITIONAL_LEFS" }
      # the library takes the copy's file name and must be new
      set lib_name [expr {[$db findLib ${name}_eco] eq "NULL" ? "${name}_eco" : "${name}_lef"}]
      file mkdir $output/lef
      file copy -force $lef $output/lef/$lib_name.lef
      read_lef -library $output/lef/$lib_name.lef
      set new_lib [$db findLib $lib_name]
      set new [$new_lib findMaster $name]
      if {$new eq "NULL"} { utl::error FLW 954 "$lef has no MACRO $name" }
      # compare the shapes
      set old_shapes [block_shapes $master]
      set new_shapes [block_shapes $new]
      if {$old_shapes eq $new_shapes} {
        odb::dbMaster_destroy $new
        odb::dbLib_destroy $new_lib
        utl::report "eco: the block $name matches $lef"
        continue
      }
      set old_kept [lmap shape $old_shapes { if {[lindex $shape 0] eq "obs"} continue; set shape }]
      set new_kept [lmap shape $new_shapes { if {[lindex $shape 0] eq "obs"} continue; set shape }]
      if {$old_kept ne $new_kept} {
        utl::error FLW 955 "the block $name in $lef differs from the routed one in size or pins"
      }
      # swap the instances
      set moved 0
      foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        if {![$inst swapMaster $new]} { utl::error FLW 956 "[$inst getName] does not take the master of $lef" }
        incr moved
      }
      set old_lib [$master getLib]
      odb::dbMaster_destroy $master
      if {![llength [$old_lib getMasters]]} { odb::dbLib_destroy $old_lib }
      utl::report "eco: $moved instances of the block $name move to the obstructions of $lef"
    }
  }
}

# next buffer size
# a repeater in front of an output port, built in odb, since insert_buffer refuses a port
# as its load (RSZ-3017, run 38's drn_data[120]); the port takes the new net
proc port_repeater {pin master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL"} { utl::error FLW 997 "no port [get_full_name $pin] in the block" }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { utl::error FLW 998 "no master $master" }
  set old [$bterm getNet]
  # new cell and net
  set index 0
  while {[$block findInst eco_port_repeater_$index] ne "NULL"} { incr index }
  set made [odb::dbInst_create $block $cell eco_port_repeater_$index]
  $made setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $made setPlacementStatus PLACED
  set new [odb::dbNet_create $block eco_port_repeater_net_$index]
  $new setSigType [$old getSigType]
  # port behind the repeater
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  $bterm disconnect
  $bterm connect $new
  [$made findITerm A] connect $old
  [$made findITerm Y] connect $new
  $old setDoNotTouch $held
  global_connect
  # estimates of both nets
  set inst [get_cells eco_port_repeater_$index]
  foreach p [get_pins -of_objects $inst] { est::estimate_parasitic_net [get_nets -of_objects $p] }
  return $inst
}

proc upsize_buffer {name reason} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} { utl::error FLW 961 "no single cell $name" }
  set master [lindex [split [get_full_name [get_lib_cells -of_objects $cell]] /] end]
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(\S+)$} $master -> size flavour]} {
    utl::warn FLW 960 "$name is a $master, not a buffer, and keeps its size"
    return 0
  }
  # one size up
  set index [lsearch $sizes $size]
  set next [lindex $sizes [expr {$index + 1}]]
  if {$index < 0 || $next eq ""} { return 0 }
  replace_cell $cell ${next}_ASAP7_75t_$flavour
  utl::report "eco: $name from $master to ${next}_ASAP7_75t_$flavour for $reason"
  return 1
}

# drivers that repair_design leaves over the slew limit, such as the ring_rst_n buffer
# across the die (run 20), take the next size and go on M4 and above
proc repair_slew_drivers {upper_file} {
  with_output_to_variable report { report_check_types -max_slew -violators -corner slow }
  # drivers of violating nets
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $pin] != 1} continue
    }
    dict set drivers [get_full_name [$pin instance]] [get_full_name [get_nets -of_objects $pin]]
  }
  # upsize and re-estimate
  set nets {}
  dict for {name net} $drivers {
    if {[upsize_buffer $name "the slew on $net"]} {
      est::estimate_parasitic_net [get_nets $net]
      lappend nets $net
    }
  }
  # record for the upper layers
  if {[llength $nets]} {
    set out [open $upper_file a]
    puts $out \n[join $nets \n]
    close $out
  }
}

# long wires of near-critical paths go on M4 and above, since the route otherwise takes
# the lowest free layer, where M2 cost 45 ps over 90 um (run 17)
proc record_upper_nets {file} {
  set slack [expr {[info exists ::env(ECO_UPPER_SLACK)] ? $::env(ECO_UPPER_SLACK) : 20.0}]
  set reach [expr {[info exists ::env(ECO_UPPER_LENGTH)] ? $::env(ECO_UPPER_LENGTH) : 40.0}]
  # nets recorded so far
  set nets {}
  if {[file exists $file]} {
    set in [open $file]
    foreach name [split [read $in] \n] { if {$name ne ""} { dict set nets $name 1 } }
    close $in
  }
  # long wires of near paths
  set found 0
  sta::worst_slack_cmd max
  foreach end [find_timing_paths -path_delay max -slack_max $slack -group_path_count 200 -endpoint_path_count 1] {
    # empty path ends
    if {$end eq "NULL"} continue
    set pins [lmap point [get_property $end points] { get_property $point pin }]
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
      set driver [lindex $pins $i]
      set load [lindex $pins [expr {$i + 1}]]
      if {![is_wire $driver $load]} continue
      set from [pin_center $driver]
      set to [pin_center $load]
      if {$from eq "" || $to eq ""} continue
      lassign $from x1 y1
      lassign $to x2 y2
      if {abs($x2 - $x1) + abs($y2 - $y1) <= $reach} continue
      # net from the cell side
      set cell_pin [expr {[$load is_top_level_port] ? $driver : $load}]
      if {[$cell_pin is_top_level_port]} continue
      set net [get_nets -of_objects $cell_pin]
      if {$net eq "" || $net eq "NULL"} continue
      set name [get_full_name $net]
      if {![dict exists $nets $name]} { incr found }
      dict set nets $name 1
    }
  }
  # write the list
  set out [open $file w]
  puts -nonewline $out [join [dict keys $nets] \n]
  close $out
  utl::report "eco: $found more nets on long wires of paths within $slack ps of setup go on M4 and above"
}

if {$phase eq "repair"} {
  # first or later repair
  set first [expr {![file exists $states_file]}]
  if {$first} {
    read_db $input.odb
    refresh_block_lefs $output
    # remove fill before the estimate, since its supply pins leave stale nets that the
    # repair refuses (EST-0104)
    remove_fillers
    set before [instance_states]
    set file [open $states_file w]
    puts $file [list set before $before]
    close $file
  } else {
    read_db $repaired
    source $states_file
  }
  # block and layer parasitics
  set block [ord::get_db_block]
  source $::env(LAYER_PARASITICS_FILE)

  # estimate first because it replaces every parasitic, then read the extracted values
  # back for the nets that no repair has changed
  estimate_parasitics -placement
  if {$first} {
    read_parasitics $input.spef
  } else {
    set dropped [filter_spef $input.spef $output/eco_input.spef [touched_nets $before]]
    utl::report "eco: $dropped nets changed by an earlier repair keep their estimates"
    read_parasitics $output/eco_input.spef
  }

  # parasitics before the SDC, whose port budgets read the clock arrivals
  set ::clock_tree_built 1
  read_sdc $::env(CRE_SDC)
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  utl::report "eco: repair against [file tail $::env(CRE_SDC)]"
  report_slack before
  eco_hook repair_start

  # repeaters on named pins
  set pin_repeaters 0
  set clock_repeaters 0
  set dbu [$block getDbUnitsPerMicron]
  if {$first && [info exists ::env(ECO_PIN_REPEATERS)]} {
    # cell pins first, because insert_buffer fails with EST-0104 after an odb-made repeater
    set cell_pins {}
    set block_pins {}
    foreach {name master fraction} $::env(ECO_PIN_REPEATERS) {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} { utl::error FLW 963 "no single pin $name" }
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend block_pins $name $master $fraction
      } else {
        lappend cell_pins $name $master $fraction
      }
    }
    # insert each repeater
    foreach {name master fraction} [concat $cell_pins $block_pins] {
      set pin [get_pins -quiet $name]
      if {![string is double -strict $fraction] || $fraction <= 0.0 || $fraction >= 1.0} {
        utl::error FLW 964 "the repeater fraction for $name is $fraction, not between 0 and 1"
      }
      set net [get_nets -of_objects $pin]
      # take the net from odb, since sta names it hierarchically and the flat block does not
      set term [sta::sta_to_db_pin $pin]
      set type [[$term getNet] getSigType]
      # repeater position
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} { utl::error FLW 965 "the net of $name has no single driver" }
      lassign [pin_center $driver] x1 y1
      lassign [pin_center $pin] x2 y2
      set x [expr {$x1 + ($x2 - $x1) * $fraction}]
      set y [expr {$y1 + ($y2 - $y1) * $fraction}]
      if {[[[$term getInst] getMaster] isBlock]} {
        # build the repeater in odb, since insert_buffer refuses a block pin (RSZ-3017) and the
        # feed nets are dont_touch
        set old [$term getNet]
        set held [$old isDoNotTouch]
        set cell [[ord::get_db] findMaster $master]
        if {$cell eq "NULL"} { utl::error FLW 968 "no master $master" }
        set index 0
        while {[$block findInst eco_pin_block_$index] ne "NULL"} { incr index }
        set made [odb::dbInst_create $block $cell eco_pin_block_$index]
        $made setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $made setPlacementStatus PLACED
        set new [odb::dbNet_create $block eco_pin_block_net_$index]
        $old setDoNotTouch 0
        $term disconnect
        $term connect $new
        [$made findITerm A] connect $old
        [$made findITerm Y] connect $new
        $old setDoNotTouch $held
        $new setDoNotTouch $held
        global_connect
        set inst [get_cells eco_pin_block_$index]
      } else {
        set inst [insert_buffer -buffer_cell $master -load_pins [list $pin] -location [list $x $y] \
          -buffer_name eco_pin_ -net_name eco_pin_net_]
      }
      # signal type and estimates
      foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType $type }
      }
      foreach p [get_pins -of_objects $inst] { est::estimate_parasitic_net [get_nets -of_objects $p] }
      utl::report [format "eco: repeater %s (%s) at %.1f %.1f um for %s, %.0f um from %s" \
        [get_full_name $inst] $master $x $y $name [expr {abs($x2 - $x1) + abs($y2 - $y1)}] [get_full_name $driver]]
      incr pin_repeaters
      if {$type eq "CLOCK"} { incr clock_repeaters }
    }
    report_slack "after $pin_repeaters repeaters on named pins"
  }

  # cells moved by ECO_MOVE_CELLS
  set moved 0
  if {$first && [info exists ::env(ECO_MOVE_CELLS)]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach {name x y} $::env(ECO_MOVE_CELLS) {
      set cell [get_cells -quiet $name]
      if {[llength $cell] != 1} { utl::error FLW 966 "no single cell $name to move" }
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      if {![string is double -strict $x] || ![string is double -strict $y]} { utl::error FLW 967 "$name: the place $x $y is not two numbers" }
      lassign [$inst getLocation] x0 y0
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        est::estimate_parasitic_net [get_nets [$net getName]]
      }
      utl::report [format "eco: %s moves from %.2f %.2f to %.2f %.2f um" $name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $x $y]
      incr moved
    }
    report_slack "after $moved cells moved"
  }

  # buffers taken out by ECO_REMOVE_BUFFERS
  if {$first && [info exists ::env(ECO_REMOVE_BUFFERS)]} {
    foreach name $::env(ECO_REMOVE_BUFFERS) {
      # one match only, because remove_buffers without a match takes every buffer
      if {[llength [get_cells -quiet $name]] != 1} { utl::error FLW 962 "no single buffer $name" }
      set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction==output"]] -filter "direction==input"]
      remove_buffers $name
      foreach load $loads { est::estimate_parasitic_net [get_nets -of_objects $load] }
      utl::report "eco: buffer $name taken out"
    }
    report_slack "after the named buffers were taken out"
  }

  # skew schedule
  if {$first && [info exists ::env(ECO_SKEW_SCHEDULE)]} {
    if {"slow" ni $::env(CORNERS)} { utl::error FLW 969 "the skew schedule needs the slow corner in the first repair" }
    source $::env(CRE_SCRIPTS)/eco_skew.tcl
    eco_skew_schedule $::env(ECO_SKEW_SCHEDULE)
    report_slack "after the skew schedule"
  }

  # read the SDC again after a tree change, since its port budgets count from the clock
  # arrivals at read time
  if {$first && ([info exists ::env(ECO_SKEW_SCHEDULE)] || $clock_repeaters || $moved)} {
    read_sdc $::env(CRE_SDC)
    set_propagated_clock [all_clocks]
    report_slack "after the clock changes, the SDC read again"
  }

  # buffers at failing block outputs
  set ported 0
  sta::worst_slack_cmd max
  foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack >= 0.0} continue
      set net [get_nets -of_objects $pin]
      if {$net eq ""} continue
      # already buffered
      set loads [get_pins -of_objects $net -filter "direction==input"]
      if {[llength $loads] == 1 && [string match eco_port_* [lindex [split [get_full_name [[lindex $loads 0] instance]] /] end]]} continue
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $net -buffer_name eco_port_ -net_name eco_port_net_ \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      utl::report [format "eco: buffer at %s (setup %.1f ps)" [get_full_name $pin] $slack]
      incr ported
    }
  }
  if {$ported} { report_slack "after $ported buffers at block outputs" }

  # repeaters on long wires
  set spacing [expr {[info exists ::env(ECO_REPEATER_SPACING)] ? $::env(ECO_REPEATER_SPACING) : 100.0}]
  set margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0.0}]
  set repeaters 0
  set dbu [$block getDbUnitsPerMicron]
  sta::worst_slack_cmd max
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 50 -endpoint_path_count 1] {
    # empty path ends
    if {$end eq "NULL"} continue
    set pins [lmap point [get_property $end points] { get_property $point pin }]
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
      set driver [lindex $pins $i]
      set load [lindex $pins [expr {$i + 1}]]
      if {![is_wire $driver $load]} continue
      set from [pin_center $driver]
      set to [pin_center $load]
      if {$from eq "" || $to eq ""} continue
      lassign $from x1 y1
      lassign $to x2 y2
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set steps [expr {int(ceil($length / $spacing))}]
      if {$steps < 2} continue
      # load to driver
      set current $load
      for {set k [expr {$steps - 1}]} {$k >= 1} {incr k -1} {
        set x [expr {$x1 + ($x2 - $x1) * $k / double($steps)}]
        set y [expr {$y1 + ($y2 - $y1) * $k / double($steps)}]
        if {[$current is_top_level_port]} {
          set inst [port_repeater $current BUFx4_ASAP7_75t_L $x $y]
        } else {
          set inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $current] \
            -location [list $x $y] -buffer_name eco_repeater_ -net_name eco_repeater_net_]
        }
        set current [get_pins -of_objects $inst -filter "direction==input"]
        incr repeaters
      }
      utl::report [format "eco: %d repeaters on %.0f um from %s to %s" [expr {$steps - 1}] $length \
        [get_full_name $driver] [get_full_name $load]]
    }
  }
  if {$repeaters} { report_slack "after $repeaters repeaters on long wires" }

  # hide the routed state from the resizer, which otherwise takes stale trees from the
  # global router and stops (RSZ-0074, GRT-0703)
  set upper_file $output/eco_upper.txt
  record_upper_nets $upper_file
  rename design_is_routed routed_state
  proc design_is_routed {args} { return 0 }
  # slew and capacitance first, with a margin for the routed wires: run 41's top left nine
  # clock gate enables at 322 ps for 320 ps after a repair on estimates
  if {![info exists ::env(SLEW_MARGIN)]} { set ::env(SLEW_MARGIN) 5 }
  repair_design_helper
  if {"slow" in $::env(CORNERS)} { repair_slew_drivers $upper_file }
  repair_timing_helper -setup
  # HB cells for hold, func cones kept in shift
  source $::env(CRE_SCRIPTS)/port_cone.tcl
  set kept [expr {[string match *shift* [file tail $::env(CRE_SDC)]] ? [keep_port_cones] : {}}]
  if {[llength $kept] && [split_held_loads $kept]} { report_slack "after the held nets' loads were split" }
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  repair_timing_helper -hold
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  foreach net $kept { $net setDoNotTouch 0 }
  rename design_is_routed ""
  rename routed_state design_is_routed
  report_slack "after repair, estimated"
  record_upper_nets $upper_file

  # legalise changed cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $before $name] || [footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} continue
    # moved cells too
    if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # legalise and unlock
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # repaired database
  check_placement
  write_db $repaired
  exit
}

# route in rounds, each checked afterwards by sign-off's routing check (flow/eco_check.sh),
# which leaves out the checker's false markers at its tile edges
set routed $output/eco_routed.odb
set rerouted_file $output/eco_rerouted.txt
set clean_file $output/eco_clean
set violations_file $output/eco_violations.txt

# net by report name
proc find_net {name} {
  set block [ord::get_db_block]
  # tree builder names keep every bracket and slash escaped in the database
  set plain [string map {\\ {}} $name]
  set escaped [string map {[ \\[ ] \\] / \\/} $plain]
  foreach candidate [list $name $plain [string map {\\/ /} $name] $escaped] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  return "NULL"
}

# nets named in a routing check's violations, in its format "RULE: A and B at X Y um"
# or one name a line; returns the nets and those in shorts
proc marker_nets {from} {
  if {![file exists $from]} { utl::error FLW 957 "no list of markers $from" }
  set named {}
  set shorted {}
  set file [open $from]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^([^:]+): (\S+) and (\S+) at \S+ \S+ um$} $line -> rule a b]} {
      set names [list $a $b]
      if {[string match Short/* $rule]} { lappend shorted $a $b }
    } elseif {[regexp {^\S+$} $line]} {
      set names [list $line]
    } else {
      utl::error FLW 958 "$from: cannot read the line '$line'"
    }
    # obstructions and supplies skipped
    set signals {}
    set clocks {}
    foreach name $names {
      set net [find_net $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
        lappend clocks [$net getName]
      } else {
        lappend signals [$net getName]
      }
    }
    # the signal net of a marker moves, and a tree net only where no signal net is named,
    # since tree nets routed again between held wires shorted to the supply stacks on M4
    # (run 35, second round)
    foreach name [expr {[llength $signals] ? $signals : $clocks}] { dict set named $name 1 }
  }
  close $file
  return [list [dict keys $named] $shorted]
}

# shorted nets are routed again without their non-default rule, which kept one clock net
# in a supply via stack for four rounds (run 20)
# M1 to M3 wires within two M2 pitches of the changed cells, whose nets are routed again:
# such a wire can block a pin of a new or moved cell, and the router then stops with
# DRT-1231 (run 14; run 38 without this step)
proc nearby_nets {block changed touched} {
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set halo [expr {2 * [[[ord::get_db_tech] findLayer M2] getPitch]}]
  set bin [$block getDbUnitsPerMicron]
  # changed cells by row
  set cells {}
  foreach inst $changed {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    dict lappend cells [expr {[$box yMin] / $bin}] $area
  }
  # kept wires near them
  set nearby {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path] && ![dict exists $nearby [$net getName]]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getVia] }
          if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
        } elseif {[[$box getTechLayer] getName] ni {M1 M2 M3}} continue
        set row [expr {[$box yMin] / $bin}]
        foreach row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
          if {![dict exists $cells $row]} continue
          foreach area [dict get $cells $row] {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
              dict set nearby [$net getName] 1
            }
          }
        }
      }
    }
  }
  return $nearby
}

# pins that the router's DRT-1231 lines name in a route log, as the database names them
# (brackets escaped)
proc access_pins {log} {
  set file [open $log]
  set text [read $file]
  close $file
  set pins {}
  foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $name
  }
  return $pins
}

# nets listed by earlier tries of this round
proc access_nets {file} {
  if {![file exists $file]} { return {} }
  set handle [open $file]
  set names [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  return $names
}

proc record_shorted {output names} {
  set file $output/eco_shorted.txt
  set known {}
  if {[file exists $file]} {
    set in [open $file]
    foreach name [split [read $in] \n] { if {$name ne ""} { dict set known $name 1 } }
    close $in
  }
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set known [$net getName] 1
  }
  set out [open $file w]
  puts -nonewline $out [join [dict keys $known] \n]
  close $out
}

if {$phase eq "route"} {
  # stop once clean
  if {[file exists $clean_file]} {
    utl::report "eco: the last check found no marker"
    exit
  }
  # first round
  if {![file exists $routed]} {
    set round 1
    if {![file exists $repaired]} { utl::error FLW 945 "no repaired database $repaired: run a repair first" }
    read_db $repaired
    source $states_file
    set block [ord::get_db_block]
    source $::env(LAYER_PARASITICS_FILE)

    # changed cells
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]
          || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        lappend changed $inst
      }
    }

    # nets with changed pins
    set touched [touched_nets $before]

    # nets of earlier markers
    set named {}
    set shorted {}
    if {[info exists ::env(ECO_REROUTE_FROM)]} {
      foreach from $::env(ECO_REROUTE_FROM) {
        lassign [marker_nets $from] names shorts
        lappend shorted {*}$shorts
        foreach name $names {
          if {![dict exists $touched $name]} { dict set named $name 1 }
        }
      }
    }
    # kept wires beside the changed cells
    set nearby [nearby_nets $block $changed $touched]
    # shorted list and reroute set
    record_shorted $output $shorted
    set reroute [concat [dict keys $touched] [dict keys $nearby] [dict keys $named]]
    utl::report "eco: [llength $changed] cells new, resized or moved, [dict size $touched] nets changed, [dict size $nearby] nets over or beside them, [dict size $named] nets named by earlier markers"
  } else {
    # a later round routes again only the nets of the markers that sign-off's routing check
    # counted on the last round (flow/eco_check.sh)
    read_db $routed
    set block [ord::get_db_block]
    source $::env(LAYER_PARASITICS_FILE)
    remove_fillers
    set round [expr {[llength [glob -nocomplain $output/eco_routed_*.odb]] + 1}]
    lassign [marker_nets $violations_file] reroute shorted
    record_shorted $output $shorted
    utl::report "eco round $round: [llength $reroute] nets to route again"
  }

  # nets with a pin without access in an earlier try of this round
  set access_file $output/eco_access_$round.txt
  foreach name [access_nets $access_file] {
    if {$name ni $reroute} { lappend reroute $name }
  }
  # nets to reroute
  set reroute [lmap name $reroute { if {[$block findNet $name] eq "NULL"} continue; set name }]
  # long critical wires pass as clock nets for this session to get the clock layers
  # (MIN_CLK_ROUTING_LAYER), and take back their type before the write
  set upper {}
  if {[file exists $output/eco_upper.txt]} {
    set file [open $output/eco_upper.txt]
    foreach name [split [read $file] \n] {
      set net [$block findNet $name]
      if {$name eq "" || $net eq "NULL"} continue
      if {$round == 1 && $name ni $reroute} { lappend reroute $name }
      if {$name ni $reroute || [$net getSigType] ne "SIGNAL"} continue
      $net setSigType CLOCK
      lappend upper $net
    }
    close $file
    utl::report "eco: [llength $upper] nets routed on $::env(MIN_CLK_ROUTING_LAYER) and above"
    # kept as clock nets by the layer script (grt_layers.tcl)
    set ::eco_upper_nets $upper
  }
  # shorted nets lose their rule
  if {[file exists $output/eco_shorted.txt]} {
    set file [open $output/eco_shorted.txt]
    foreach name [split [read $file] \n] {
      set net [$block findNet $name]
      if {$name eq "" || $net eq "NULL" || $name ni $reroute} continue
      if {[$net getNonDefaultRule] eq "NULL"} continue
      $net setNonDefaultRule NULL
      utl::report "eco: $name, in a short before, is routed without its non-default rule"
    }
    close $file
  }
  eco_hook reroute
  # changed nets unrouted
  foreach name $reroute {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
  }
  # global route of unrouted nets
  source $::env(FASTROUTE_TCL)
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
  # overflow is allowed, because the kept wires count as blockages in whole global cells
  # and the detailed router finds the tracks between them (run 33)
  global_route -congestion_report_file $output/eco_congestion_$round.rpt -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
  # tree nets that the layer script routed as signals take back their type, as after the
  # flow's own global route, so that the written database keeps them as clock nets (run 35)
  if {[info exists ::grt_clock_nets]} {
    foreach net $::grt_clock_nets { $net setSigType CLOCK }
  }

  # detailed route of the whole block, nothing held: the router starts from the kept
  # wires, routes the nets without wires, and rips up any net at a marker
  set drt_args [list -output_drc $output/eco_route_drc_$round.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  set drt_log $output/eco_route_$round.log
  utl::teeFileBegin $drt_log
  set failed [catch {detailed_route {*}$drt_args} message]
  utl::teeFileEnd
  # a pin without an access point (DRT-1231): its net loses its wires too, and the round
  # starts again in a session of its own, since a second route in one session stops with
  # DRT-0218 (run 14); at most three tries
  if {$failed && [string match *DRT-1231* $message]} {
    set again {}
    foreach pin [access_pins $drt_log] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend again [[$iterm getNet] getName]
    }
    if {![llength $again]} { utl::error FLW 989 "DRT-1231 names no pin of this block in $drt_log" }
    set tries [llength [glob -nocomplain $output/eco_access_${round}_try*]]
    if {$tries >= 2} { utl::error FLW 996 "round $round stopped with DRT-1231 in three tries: [join $again { }]" }
    close [open $output/eco_access_${round}_try$tries w]
    set file [open $access_file a]
    puts $file [join $again \n]
    close $file
    utl::report "eco: [llength $again] nets with a pin without access go round again: [join $again { }]"
    exec openroad -threads [ord::thread_count] -no_init -no_splash -exit $eco_script >@ stdout 2>@ stderr
    exit
  }
  # signal types back
  foreach net $upper { $net setSigType SIGNAL }
  if {$failed} { error $message }
  # route result checks
  if {[drt::detailed_route_num_drvs] > 0} { utl::warn FLW 941 "the ECO route ends with [drt::detailed_route_num_drvs] markers" }
  if {![design_is_routed]} { utl::error FLW 942 "the ECO leaves unrouted nets" }
  check_antennas -report_file $output/eco_antennas.rpt
  # routed database and list
  write_db $routed
  set file [open $rerouted_file a]
  puts $file [join $reroute \n]
  close $file
  exit
}

# finish phase
if {![file exists $routed]} { utl::error FLW 946 "no routed database $routed: run the route first" }
read_db $routed
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
remove_fillers
# best round from the check
if {![file exists $output/eco_best.txt]} { utl::error FLW 947 "no routing check of the ECO's rounds: $output/eco_best.txt" }
set file [open $output/eco_best.txt]
lassign [read $file] best count
close $file
utl::report "eco: round $best kept, with $count markers counted by the routing check"
if {$count > 0} { utl::warn FLW 949 "the ECO's best round leaves $count markers" }

# fill and supplies; global_connect skips held cells (ODB-0383), so cells whose supply pins
# are on no net (the top's partition balance buffers, run 41) are freed for it
filler_placement $::env(FILL_CELLS)
check_placement
set freed {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend freed $inst
      $inst setDoNotTouch 0
      break
    }
  }
}
global_connect
foreach inst $freed { $inst setDoNotTouch 1 }
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 907 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
if {[llength $freed]} { utl::report "eco: supply pins of [llength $freed] held cells connected" }

# write the database and DEF before extraction, which drops the router's minimum-area patches
write_db $output/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $output/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $output/6_final.v
# the flow's constraints, unchanged
file copy -force $input.sdc $output/6_final.sdc

# extraction and final timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/6_final.spef
read_parasitics $output/6_final.spef
# final timing
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
set_propagated_clock [all_clocks]
report_slack "after, [file tail $::env(CRE_SDC)]"
