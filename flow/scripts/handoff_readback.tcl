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
# a line's words with each number taken out, and its numbers
proc split_numbers {line} {
  set words {}
  set numbers {}
  foreach word [regexp -all -inline {\S+} $line] {
    if {[string is double -strict $word]} {
      lappend words #
      lappend numbers $word
    } else {
      lappend words $word
    }
  }
  return [list [join $words] $numbers]
}
# compare written and read back line by line; the timer writes four decimals, and
# reading a value back can move its last digit by one (811.5749 written, 811.5750 read back)
set written [port_delays $::env(HANDOFF_SDC)]
set read_back [port_delays $::env(HANDOFF_READBACK)]
if {![llength $written]} { error "$::env(HANDOFF_SDC) sets no port delay" }
set changed 0
if {[llength $written] != [llength $read_back]} {
  puts "[llength $written] port delays written, [llength $read_back] read back"
  set changed 1
}
# both in the order of their words, so that the order that the timer writes in does not count
proc by_words {lines} {
  return [lsort -index 0 [lmap line $lines { list {*}[split_numbers $line] $line }]]
}
foreach entry [by_words $written] back_entry [by_words $read_back] {
  lassign $entry words numbers line
  lassign $back_entry back_words back_numbers back
  set same [expr {$words eq $back_words && [llength $numbers] == [llength $back_numbers]}]
  if {$same} {
    foreach number $numbers back_number $back_numbers {
      if {abs($number - $back_number) > 1.5e-4} { set same 0 }
    }
  }
  if {!$same} {
    # the first ten differences, since one lost line shifts every later pair
    if {[incr changed] <= 10} {
      puts "written:   $line"
      puts "read back: $back"
    }
  }
}
if {$changed} { error "the port delays of $::env(HANDOFF_SDC) change when it is read back" }
puts "$::env(HANDOFF_SDC) reads back with its [llength $written] port delays"
