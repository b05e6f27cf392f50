# core_clk arrival at the top's registers
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
  if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} { utl::error FLW 970 "no core_clk register to report" }
utl::report [format "core_clk at %d registers: %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]]
# latency report
report_clock_latency -clock core_clk -digits 1

# partition clock pins, the shift budget's other side
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cre_chan"} continue
  set line [$inst getName]
  foreach clock {core_clk ring_clk ech_clk} {
    set pin [get_pins [$inst getName]/$clock]
    append line [format "  %s %.1f ps" $clock [get_property $pin arrival_max_rise]]
  }
  utl::report "partition pins $line"
}
