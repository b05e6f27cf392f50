source $::env(SCRIPTS_DIR)/load.tcl
# database and constraints
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "3_place.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $odb]
read_sdc $sdc

# failure reporting
set failures 0
proc fail {message} {
  global failures
  puts "FLOORPLAN FAIL: $message"
  incr failures
}

# block units
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# utilization at the start, before repair
set start_odb [expr {[info exists ::env(CHECK_START_ODB)] ? $::env(CHECK_START_ODB) : "2_1_floorplan.odb"}]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db [file join $::env(RESULTS_DIR) $start_odb]
set start_block [[$start_db getChip] getBlock]

# cell, SRAM and partition areas
proc areas {block} {
  set found {cells 0.0 srams 0.0 partitions 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set kind [expr {[$master getName] eq "cre_chan" ? "partitions" : [$master isBlock] ? "srams" : "cells"}]
    dict set found $kind [expr {[dict get $found $kind] + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [dict values $found]
}

if {$::env(DESIGN_NAME) eq "cre_chan"} {
  # outline and utilization
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_height [um [$die dy]]
  set rows [expr {$die_height / 0.27}]
  if {abs($rows - round($rows)) > 1e-6} { fail "die height $die_height um is not a whole number of rows" }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  lassign [areas $block] cell_area
  lassign [areas $start_block] start_area
  set start_core [$start_block getCoreArea]
  set start_utilization [expr {100.0 * $start_area / ([um [$start_core dx]] * [um [$start_core dy]])}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%% at the start, %.1f%% in %s" \
    [um [$die dx]] $die_height [um [$core dx]] [um [$core dy]] $start_utilization $utilization $odb]
  if {abs($start_utilization - 58.0) > 1.0} { fail [format "starting utilization %.1f%%, planned 58%% within 1 point" $start_utilization] }

  # keep-outs
  # cells are judged by their centres, because global placement is not yet legal
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { fail "macro [$inst getName] in the partition" }
    if {![$inst isPlaced]} { fail "[$inst getName] is not placed" ; continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
      fail "[$inst getName] lies outside the core"
    }
  }

  # pin sides and layers
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin $pins {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M5"} { fail "supply pin $name on [[$box getTechLayer] getName]" }
        }
      }
      continue
    }
    # planned side and layer
    if {[regexp {^(q_|ech_clk$|ech_rst_n$)} $name]} {
      set side north
      set layer M5
    } else {
      set side east
      set layer M4
    }
    # one pin on its side
    if {[llength $pins] != 1} { fail "port $name has [llength $pins] pins" ; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set found [[$box getTechLayer] getName]
    if {$side eq "north" && [$box yMax] != [$die yMax]} { fail "port $name is not on the north edge" }
    if {$side eq "east" && [$box xMax] != [$die xMax]} { fail "port $name is not on the east edge" }
    if {$found ne $layer} { fail "port $name on $found, planned on $layer" }
  }
} else {
  # outline and channels
  set die [$block getDieArea]
  set core [$block getCoreArea]
  # partition boxes
  set boxes {}
  foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no partition $name" ; continue }
    dict set boxes $name [$inst getBBox]
  }
  # aspect ratio
  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "outline %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
  if {abs($aspect / 6.0 - 1.0) > 0.01} { fail [format "aspect ratio %.3f:1, planned 6:1 within 1%%" $aspect] }
  # partition insets
  foreach {name edges} {u_ch0 {left top} u_ch1 {right top} u_ch2 {left bottom} u_ch3 {right bottom}} {
    set box [dict get $boxes $name]
    foreach edge $edges {
      set gap [switch $edge {
        left {um [$box xMin]} right {um [expr {[$die xMax] - [$box xMax]}]}
        top {um [expr {[$die yMax] - [$box yMax]}]} bottom {um [$box yMin]}
      }]
      if {$gap < 1.0 || $gap > 1.2} { fail [format "%s stands %.3f um inside the %s edge, planned 1.0 to 1.2 um" $name $gap $edge] }
    }
  }
  # column channels
  foreach {upper lower} {u_ch0 u_ch2 u_ch1 u_ch3} {
    set channel [um [expr {[[dict get $boxes $upper] yMin] - [[dict get $boxes $lower] yMax]}]]
    puts [format "channel between %s and %s: %.3f um" $upper $lower $channel]
    if {$channel > 12.0 || $channel < 0} { fail [format "channel between %s and %s is %.3f um" $upper $lower $channel] }
  }

  # macro orientation
  foreach {name orient} {u_ch0 R0 u_ch1 MY u_ch2 MX u_ch3 R180} {
    set found [[$block findInst $name] getOrient]
    if {$found ne $orient} { fail "$name is $found, planned $orient" }
  }
  # bank orientation
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeram* [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set orient [expr {[string match *u_west?u_ram $name] ? "MY" : "R0"}]
    if {[$inst getOrient] ne $orient} { fail "$name is [$inst getOrient], planned $orient" }
  }

  # macro keep-outs
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] < [$box xMin] && [$area yMin] < [$box yMin] && [$area xMax] > [$box xMax] && [$area yMax] > [$box yMax]} { set covered 1 }
    }
    if {!$covered} { fail "[$inst getName] has no keep-out" }
  }

  # utilization outside the partitions
  foreach {name db_block} [list start $start_block placed $block] {
    lassign [areas $db_block] cell_area sram_area partition_area
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    dict set utilization $name [expr {100.0 * ($cell_area + $sram_area) / ($die_area - $partition_area)}]
    puts [format "%s: standard cells %.1f um2 and SRAMs %.1f um2 in %.1f um2 beside the partitions, utilization %.1f%%" \
      $name $cell_area $sram_area [expr {$die_area - $partition_area}] [dict get $utilization $name]]
  }
  if {abs([dict get $utilization start] - 52.0) > 1.0} { fail [format "starting utilization %.1f%%, planned 52%% within 1 point" [dict get $utilization start]] }

  # pin sides
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^(ch([0-3])_|ech_clk_([0-3])$|ech_rst_n_([0-3])$)} $name -> - a b c]} {
      set partition [dict get $boxes u_ch$a$b$c]
      set edge [expr {"$a$b$c" in {0 1} ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
      if {!$edge || $x < [$partition xMin] || $x > [$partition xMax]} { fail "port $name is not over its partition's outer edge" }
    } elseif {[string match drn_* $name]} {
      if {[$box xMax] != [$die xMax]} { fail "port $name is not on the east edge" }
    } else {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] != [$die xMin] || $y < [[dict get $boxes u_ch2] yMax] || $y > [[dict get $boxes u_ch0] yMin]} {
        fail "port $name is not in the west channel"
      }
    }
  }
}

# routing layers
set top_layer [expr {$::env(DESIGN_NAME) eq "cre_chan" ? 5 : 7}]
if {$::env(MAX_ROUTING_LAYER) ne "M$top_layer"} { fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), this level routes on M1 to M$top_layer" }
# supply wire layers
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} { fail "supply wire of [$net getName] on [$layer getName]" }
    }
  }
}

# scan chains
proc clock_source {net} {
  while {$net ne "NULL"} {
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
  return ""
}

# loads through buffers and inverters
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[loads $out] }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
  }
  return $found
}

# driver through buffers
proc driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return port }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq ""} { return "" }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return $source }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# scan flops by domain
set domain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set domain $inst [clock_source [[$inst findITerm CLK] getNet]]
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master] && ![string match DFFASRHQNx1_* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}

# walk each chain
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set on_chain {}
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    if {$net eq "NULL"} { fail "chain $index is open after [expr {$last eq {} ? {scan_in} : [$last getName]}]" ; break }
    set next ""
    set reaches_port 0
    foreach load [loads $net] {
      if {[string match "*dbBTerm*" $load] || ([catch {$load getInst}] == 1)} {
        if {[$load getName] eq "scan_out\[$index\]"} { set reaches_port 1 }
        continue
      }
      if {[[$load getMTerm] getName] eq "SI"} { lappend next [$load getInst] }
    }
    if {[llength $next] > 1} { fail "chain $index forks after [$last getName]" ; break }
    if {[llength $next] == 0} {
      if {!$reaches_port} { fail "chain $index does not reach scan_out\[$index\]" }
      break
    }
    set last [lindex $next 0]
    if {[dict exists $on_chain $last]} { fail "[$last getName] is on two chains or a loop" ; break }
    dict set on_chain $last $index
    dict set clocks [dict get $domain $last] 1
    incr length
    set net [[$last findITerm QN] getNet]
  }
  # planned clock and chain end
  set planned [lindex $chain_clocks $index]
  if {[dict keys $clocks] ne [list $planned]} { fail "chain $index holds flops of [dict keys $clocks], planned for $planned" }
  if {$last ne "" && [dict exists $domain $last]} {
    set source [driver [[$last findITerm D] getNet]]
    if {$source eq "port" || ($source ne "" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $last])} {
      fail "chain $index ends on [$last getName], which takes a port or another domain"
    }
  }

  # scan port clocks
  set path [lindex [find_timing_paths -from [get_ports "scan_in\[$index\]"] -group_path_count 1] 0]
  if {$path eq ""} {
    fail "scan_in\[$index\] starts no timed path"
  } elseif {[$path is_unconstrained] || [$path is_path_delay] || [get_name [$path target_clk]] ne $planned} {
    fail "scan_in\[$index\] is not timed on $planned alone"
  }
  # chain length
  lappend lengths $length
  puts "chain $index: $length flops on $planned"
}
# every flop on a chain
foreach inst [dict keys $domain] {
  if {![dict exists $on_chain $inst]} { fail "scan flop [$inst getName] is on no chain" }
}

# partition chains at the top
if {$::env(DESIGN_NAME) ne "cre_chan"} {
  for {set index 8} {$index < 40} {incr index} {
    set partition "u_ch[expr {($index - 8) / 8}]"
    set bit [expr {$index % 8}]
    set reached 0
    foreach load [loads [[$block findBTerm "scan_in\[$index\]"] getNet]] {
      if {[catch {$load getInst} inst]} continue
      if {[$inst getName] eq $partition && [[$load getMTerm] getName] eq "scan_in\[$bit\]"} { set reached 1 }
    }
    if {!$reached} { fail "scan_in\[$index\] does not reach $partition" }
    set source [driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {$source eq "" || $source eq "port" || [$source getName] ne $partition} { fail "scan_out\[$index\] does not come from $partition" }
  }
}

# exit status
puts "check_floorplan: $failures failures on $odb"
if {$failures} { exit 1 }
