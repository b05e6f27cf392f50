# pin sides
set north {}
set east {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(q_|ech_clk$|ech_rst_n$)} $name]} {
    lappend north $name
  } elseif {[regexp {^(c_|core_clk$|core_rst_n$|ring_|scan_)} $name]} {
    lappend east $name
  } else {
    utl::error FLW 906 "port $name has no edge in the partition floorplan"
  }
}

# edge regions
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $east -region right:*
utl::report "pins: [llength $north] on the north edge, [llength $east] on the east edge"
