source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT_DIR)
foreach suffix {odb spef} {
  if {![file exists $input.$suffix]} { utl::error FLW 940 "ECO input $input.$suffix does not exist" }
}
file mkdir $output

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  utl::report [format "eco %s: setup %.1f ps, tns %.1f ps at slow, hold %.1f ps at slow, %.1f ps at fast" $label \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}

# Size and pin shapes of a master. The threshold flavours of one cell share
# them, so a threshold swap needs neither legalisation nor new wires.
proc footprint {master} {
  set name [$master getName]
  if {![info exists ::footprints($name)]} {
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

# every instance's footprint, place and connections
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    dict set states [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

read_db $input.odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

# Fill goes before the estimate, because its supply pins would otherwise
# leave the estimator with stale nets, which the repair refuses (EST-0104).
remove_fillers

# Nets that the repair changes get placement estimates and every other net
# keeps its extracted values. The estimate comes first because it replaces
# all parasitics, and it leaves the placement source set for the repair.
estimate_parasitics -placement
read_parasitics $input.spef

# parasitics ahead of the SDC, whose port budgets read the clock arrivals
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
report_slack before

# repair
set before [instance_states]

# On a routed block repair_timing takes its trees from the global router,
# whose guides no longer match the wires, and stops with RSZ-0074 or GRT-0703.
# The routed state is hidden from it and no global routing session is open, so
# that the nets it changes get placement estimates.
rename design_is_routed routed_state
proc design_is_routed {args} { return 0 }
repair_timing_helper -setup
repair_timing_helper -hold
rename design_is_routed ""
rename routed_state design_is_routed
report_slack "after repair, estimated"

# legalise new and resized cells only
set locked {}
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [footprint [$inst getMaster]]} {
    lappend changed $inst
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins changed or moved
set touched {}
dict for {name state} [instance_states] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach {pin net} [lindex $state 3] {
    dict set touched $net 1
  }
}

# An old wire on M1 to M3 over or beside a new cell can block its pins, and
# the router cannot move a wire that it does not route. Those nets, within
# two M2 pitches of a new or resized cell, are routed again too.
set halo [expr {2 * [[[ord::get_db_tech] findLayer M2] getPitch]}]
set bin [$block getDbUnitsPerMicron]
set cells {}
foreach inst $changed {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  dict lappend cells [expr {[$box yMin] / $bin}] $area
}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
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
set reroute [concat [dict keys $touched] [dict keys $nearby]]
utl::report "eco: [llength $changed] cells new or resized, [dict size $touched] nets changed, [dict size $nearby] nets over or beside them"

# reroute
foreach name $reroute {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -congestion_report_file $output/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# The detailed router works over the whole die whenever it reads routed
# nets, half an hour a pass here, and it keeps markers between old wires that
# it can never clear. Every kept wire is therefore copied into special wiring
# of its net, which the router reads as fixed shapes, and the wire itself is
# detached, because the router deletes every routed wire that it writes back.
# With their guides cleared, the router sees only the nets without wires.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $net clearGuides
  set copy [odb::dbSWire_create $net ROUTED]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set point [$shape cget -point]
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        odb::dbSBox_create $copy $via [$point x] [$point y] COREWIRE
      } else {
        set direction [expr {[$box getDX] >= [$box getDY] ? $odb::dbSBox_HORIZONTAL : $odb::dbSBox_VERTICAL}]
        odb::dbSBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] COREWIRE $direction
      }
    }
  }
  # Held pins drop their access points. The router renews pin access without
  # them, and their old ones left its write-back with a stale pointer.
  foreach iterm [$net getITerms] { $iterm clearPrefAccessPoints }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  lappend held $net $wire
}

# The router keeps its first reading of the nets for the whole session, so a
# held net cannot be routed by a second detailed_route (DRT-0218). There is
# one route, and a marker that it leaves is reported. A marker against a held
# wire never clears, so the route stops after 20 passes.
set passes [expr {min(20, $::env(DETAILED_ROUTE_END_ITERATION))}]
set failed [catch {detailed_route -output_drc $output/eco_route_drc.rpt -droute_end_iter $passes -verbose 1} message]
foreach {net wire} $held {
  foreach copy [$net getSWires] { odb::dbSWire_destroy $copy }
  $net clearSpecial
  $wire attach $net
}
if {$failed} { error $message }
if {[drt::detailed_route_num_drvs] > 0} { utl::warn FLW 941 "the ECO route ends with [drt::detailed_route_num_drvs] markers" }
if {![design_is_routed]} { utl::error FLW 942 "the ECO leaves unrouted nets" }
check_antennas -report_file $output/eco_antennas.rpt

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database and DEF are written ahead of extraction, which drops the
# patches that the router added for minimum area.
write_db $output/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $output/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $output/6_final.v
write_sdc -no_timestamp $output/6_final.sdc

# extraction and timing after
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output/6_final.spef
read_parasitics $output/6_final.spef
report_slack after
