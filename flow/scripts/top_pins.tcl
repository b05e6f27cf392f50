# pin sides
set block [ord::get_db_block]
proc span {inst axis} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$axis eq "x"} { return [format "%.3f-%.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]] }
  return [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ports by side
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(ch([0-3])_|ech_clk_([0-3])$|ech_rst_n_([0-3])$)} $name -> - a b c]} {
    dict lappend sides "quadrant$a$b$c" $name
  } elseif {[regexp {^drn_} $name]} {
    dict lappend sides east $name
  } elseif {[regexp {^(core_clk|core_rst_n|ring_|scan_)} $name]} {
    dict lappend sides west $name
  } else {
    utl::error FLW 911 "port $name has no edge in the top floorplan"
  }
}

# quadrant and drain edges
set_io_pin_constraint -pin_names [dict get $sides quadrant0] -region top:[span u_ch0 x]
set_io_pin_constraint -pin_names [dict get $sides quadrant1] -region top:[span u_ch1 x]
set_io_pin_constraint -pin_names [dict get $sides quadrant2] -region bottom:[span u_ch2 x]
set_io_pin_constraint -pin_names [dict get $sides quadrant3] -region bottom:[span u_ch3 x]
set_io_pin_constraint -pin_names [dict get $sides east] -region right:*

# west channel between ch2 and ch0
lassign [span u_ch2 y] - channel_bottom
lassign [span u_ch0 y] channel_top -
set_io_pin_constraint -pin_names [dict get $sides west] -region [format "left:%.3f-%.3f" $channel_bottom $channel_top]
dict for {side names} $sides { utl::report "pins: [llength $names] on $side" }
