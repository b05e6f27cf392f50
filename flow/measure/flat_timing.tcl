source [file join [file dirname [info script]] inputs.tcl]

# mode and inputs
set mode [setting MODE func]
if {$mode ni {func shift}} { error "MODE must be func or shift" }
set top_results $root/build/flow/cre_top/results
set chan_results $root/build/flow/cre_chan/results
set top_netlist [input_file TOP_NETLIST $top_results/6_final.v]
set top_spef [input_file TOP_SPEF $top_results/6_final.spef]
set chan_netlist [input_file CHAN_NETLIST $chan_results/6_final.v]
set chan_spef [input_file CHAN_SPEF $chan_results/6_final.spef]
set sdc [input_file TOP_[string toupper $mode]_SDC $root/constraints/cre_top.$mode.sdc]
set schedule [read_schedule [input_file SCHEDULE_TABLE $root/flow/skew_schedule.csv]]

# corner and level name
set corner [setting CORNER SS]
if {$corner ni {SS FF}} { error "CORNER must be SS or FF" }
set level "flat/$mode/$corner"

# one corner per session
sta::suppress_msg 1212
foreach file [liberty_files $corner] { read_liberty $file }

# both netlists, linked at the top
read_verilog $top_netlist
read_verilog $chan_netlist
link_design cre_top

# partition instances
set partitions {}
foreach inst [get_cells -filter "ref_name == cre_chan"] {
  if {![llength [get_cells [get_full_name $inst]/*]]} { error "[get_full_name $inst] is not linked to the partition's netlist" }
  lappend partitions [get_full_name $inst]
}
if {![llength $partitions]} { error "no partition instance in $top_netlist" }

# parasitics per instance
read_spef $top_spef
foreach partition $partitions { read_spef -path $partition $chan_spef }

# annotation check
check_annotation

# SDC read from the root
cd $root
set ::clock_tree_built 1
read_sdc $sdc
if {$mode eq "func"} {
  read_sdc [file join [file dirname [info script]] partition_crossings.sdc]
}

# ICG test enables are set to 0 in shift, because OpenSTA passes no clock edge through a
# gate whose test enable is held at 1
set held {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held $pin }
}
if {[llength $held]} { set_case_analysis 0 $held }
report_figure $level "clock gates with SE set to 0" [llength $held]

# rising edges only
set falling [all_registers -fall_clock [all_clocks] -clock_pins]
if {[llength $falling]} { error "[llength $falling] registers on a falling edge, which this run does not cover" }

# arrival at every register
set missing 0
foreach pin [all_registers -clock_pins] {
  if {[clock_latency $pin] eq ""} { incr missing }
}
if {$missing} { error "$missing register clock pins have no clock arrival" }

# worst setup and hold
set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
foreach {check delay} $checks {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  if {$worst eq ""} {
    figure $level "worst $check slack" "no paths" "at least 0 ps" 0
    continue
  }
  set slack [get_property $worst slack]
  figure $level "worst $check slack" [format "%.1f ps" $slack] "at least 0 ps" [expr {$slack >= 0.0}]
  set launch [get_property $worst startpoint_clock]
  set capture [get_property $worst endpoint_clock]
  puts [format "          %s (%s) -> %s (%s)" \
    [plain_name [get_property $worst startpoint]] [expr {$launch eq "" ? "-" : [get_name $launch]}] \
    [plain_name [get_property $worst endpoint]] [expr {$capture eq "" ? "-" : [get_name $capture]}]]
}

# register hold into SI and D pins in shift, apart from the worst hold above, whose port
# budgets also count the partitions' registers
if {$mode eq "shift"} {
  set registers [all_registers]
  set scan_inputs [get_pins -hierarchical -filter "lib_pin_name == SI"]
  if {![llength $scan_inputs]} { error "no scan input pins" }
  set data_inputs [get_pins -hierarchical -filter "lib_pin_name == D"]
  foreach {kind pins} [list "scan inputs (SI)" $scan_inputs "data inputs (D)" $data_inputs] {
    set worst ""
    foreach end [find_timing_paths -path_delay min -from $registers -to $pins -sort_by_slack -group_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    if {$worst eq ""} { error "no hold path into the $kind" }
    report_figure $level "worst register hold slack into $kind" [format "%.1f ps" [get_property $worst slack]]
    puts [format "          %s -> %s" [plain_name [get_property $worst startpoint]] [plain_name [get_property $worst endpoint]]]
  }
}

# partition insertion delay and skew
if {$mode eq "func" && $corner eq "SS"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    # partition schedule rows name ech_clk without the quadrant
    set partition_clock [regsub {_[0-3]$} $name ""]
    set latencies {}
    set free {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set pin_name [plain_name $pin]
      set inside ""
      foreach partition $partitions {
        if {[string match $partition/* $pin_name]} { set inside $partition }
      }
      if {$inside eq ""} continue
      set latency [clock_latency $pin]
      lappend latencies $latency
      set scheduled 0
      foreach row $schedule {
        if {[dict get $row level] eq "cre_chan" && [dict get $row clock] eq $partition_clock && \
            [string match $inside/[dict get $row pins] $pin_name]} { set scheduled 1 }
      }
      if {!$scheduled} { lappend free $latency }
    }
    if {![llength $latencies]} continue
    report_figure $level "$name partition sinks" [llength $latencies]
    set insertion [tcl::mathfunc::max {*}$latencies]
    figure $level "$name insertion delay to partitions" [format "%.1f ps" $insertion] "at most 595 ps" [expr {$insertion <= 595.0}]
    if {[llength $free]} {
      set skew [spread $free]
      figure $level "$name unscheduled skew in partitions" [format "%.1f ps" $skew] "at most 100 ps" [expr {$skew <= 100.0}]
    }
  }
}

exit [expr {$misses > 0}]
