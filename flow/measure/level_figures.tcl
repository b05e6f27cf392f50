source [file join [file dirname [info script]] inputs.tcl]

# level and inputs
set level [setting LEVEL ""]
if {$level ni {cre_chan cre_top}} { error "LEVEL must be cre_chan or cre_top" }
set results $root/build/flow/$level/results
set prefix [expr {$level eq "cre_chan" ? "CHAN" : "TOP"}]
set odb [input_file ${prefix}_ODB $results/6_final.odb]
set spef [input_file ${prefix}_SPEF $results/6_final.spef]
set sdc [input_file ${prefix}_FUNC_SDC $root/constraints/$level.func.sdc]
set schedule [read_schedule [input_file SCHEDULE_TABLE $root/flow/skew_schedule.csv]]

# slow corner libraries
foreach file [liberty_files SS] { read_liberty $file }
if {$level eq "cre_top"} {
  read_liberty [input_file CHAN_LIBERTY $root/build/flow/cre_chan/results/cre_chan_slow.lib]
}

# database and parasitics
read_db $odb
read_spef $spef
check_annotation

# SDC read as before the tree, since port budgets do not move the arrivals and each
# at_mean_arrival would walk every register again
cd $root
read_sdc $sdc
set_propagated_clock [all_clocks]

# block units
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell areas
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt_cells 0
set tap_area 0.0
set macro_area 0.0
set partition_area 0.0

# standard cells without macros, taps, fill and decap (CORE SPACER)
# hold buffers are matched as hold<N> exactly, since some RTL registers are named hold_*
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "cre_chan"} {
    set partition_area [expr {$partition_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} { set hold_area [expr {$hold_area + $area}] }
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
  }
}
if {$cells == 0} { error "no standard cells in $odb" }

# hold and SLVT shares
set hold_share [expr {100.0 * $hold_area / $cell_area}]
figure $level "hold buffer area (% of standard cells)" [format %.2f%% $hold_share] "under 8%" [expr {$hold_share < 8.0}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
figure $level "SLVT cells (% of standard cells)" [format %.2f%% $slvt_share] "at most 32%" [expr {$slvt_share <= 32.0}]

# utilization, taps included
set die [$block getDieArea]
set core [$block getCoreArea]
if {$level eq "cre_chan"} {
  set utilization [expr {100.0 * ($cell_area + $tap_area) / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
} else {
  set free_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu - $partition_area}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $free_area}]
}
report_figure $level "final utilization" [format %.1f%% $utilization]

# rising edges only
set falling [all_registers -fall_clock [all_clocks] -clock_pins]
if {[llength $falling]} { error "[llength $falling] registers on a falling edge, which these figures do not cover" }

# clock sinks, partitions left to flat timing
set sinks {}
set clocked 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "cre_chan"} continue
    if {[llength [get_property $pin clocks]] != 1} { error "[plain_name $pin] is reached by more than one clock" }
    set latency [clock_latency $pin]
    if {$latency eq ""} { error "[plain_name $pin] has no clock arrival" }
    dict set sinks $name [plain_name $pin] $latency
    incr clocked
  }
}

# every register clocked
set registers 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] ne "cre_chan"} { incr registers }
}
if {$clocked != $registers} { error "[expr {$registers - $clocked}] register clock pins have no clock" }

# skew schedule offsets
set scheduled {}
foreach row $schedule {
  if {[dict get $row level] ne $level} continue
  set clock [dict get $row clock]
  set pattern [dict get $row pins]
  set offset [dict get $row offset]
  set label "offset $pattern ($clock)"
  if {![dict exists $sinks $clock]} {
    figure $level $label "no sinks" [format "%+g ps" $offset] 0
    continue
  }
  # group against the others
  set group {}
  set others {}
  dict for {pin latency} [dict get $sinks $clock] {
    if {[string match $pattern $pin]} {
      lappend group $latency
      dict set scheduled $clock $pin 1
    } else {
      lappend others $latency
    }
  }
  if {![llength $group] || ![llength $others]} {
    figure $level $label "[llength $group] pins" [format "%+g ps" $offset] 0
    continue
  }
  # achieved against planned
  set achieved [expr {[mean $group] - [mean $others]}]
  figure $level $label [format "%+.1f ps" $achieved] [format "%+g +-20 ps" $offset] [expr {abs($achieved - $offset) <= 20.0}]
  if {abs($offset) > 150.0} { figure $level "$label, planned" [format "%+g ps" $offset] "at most 150 ps" 0 }
}

# insertion delay and unscheduled skew
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  if {![dict exists $sinks $clock]} {
    report_figure $level "$clock sinks" 0
    continue
  }
  set latencies [dict values [dict get $sinks $clock]]
  set free {}
  dict for {pin latency} [dict get $sinks $clock] {
    if {![dict exists $scheduled $clock $pin]} { lappend free $latency }
  }
  set insertion [tcl::mathfunc::max {*}$latencies]
  report_figure $level "$clock sinks" [llength $latencies]
  figure $level "$clock insertion delay" [format "%.1f ps" $insertion] "at most 350 ps" [expr {$insertion <= 350.0}]
  if {[llength $free]} {
    # skew is the spread of the late latencies, so the derate gap does not count
    set skew [spread $free]
    figure $level "$clock unscheduled skew" [format "%.1f ps" $skew] "at most 80 ps" [expr {$skew <= 80.0}]
  }
}

exit [expr {$misses > 0}]
