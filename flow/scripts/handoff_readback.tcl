sta::suppress_msg 1212
foreach file $::env(SLOW_LIB_FILES) { read_liberty $file }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

# reader messages fail the hand-off
sta::redirect_string_begin
read_sdc $::env(HANDOFF_SDC)
set messages [sta::redirect_string_end]
if {[string trim $messages] ne ""} { error "$::env(HANDOFF_SDC) reads back with messages:\n$messages" }

# readback copy
write_sdc -no_timestamp $::env(HANDOFF_READBACK)

# port delay lines
proc port_delays {file} {
  set channel [open $file]
  set lines [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(input|output)_delay }]
  close $channel
  return $lines
}
# compare written and read back
set written [port_delays $::env(HANDOFF_SDC)]
set read_back [port_delays $::env(HANDOFF_READBACK)]
if {![llength $written]} { error "$::env(HANDOFF_SDC) sets no port delay" }
if {$written ne $read_back} {
  foreach line $written { if {$line ni $read_back} { puts "lost: $line" } }
  foreach line $read_back { if {$line ni $written} { puts "gained: $line" } }
  error "the port delays of $::env(HANDOFF_SDC) change when it is read back"
}
puts "$::env(HANDOFF_SDC) reads back with its [llength $written] port delays"
