set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $::dbu}]
set die_height [expr {double([$die dy]) / $::dbu}]
# 1.08 um (four rows) inset from the die edge, since a wider inset grows the 6:1 die
# faster than the middle
set inset 1.08

# instance lookup
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 910 "no instance $name" }
  return $inst
}
# bank by pair and side
proc bank {kind index side} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "g_${kind}_pair\[$index\]" $name] >= 0 && [string match "*u_$side?u_ram" $name]} { lappend found $inst }
  }
  if {[llength $found] != 1} { utl::error FLW 910 "[llength $found] banks match $kind pair $index $side" }
  return [lindex $found 0]
}
# macro size and placement
proc width {inst} { return [expr {double([[$inst getMaster] getWidth]) / $::dbu}] }
proc height {inst} { return [expr {double([[$inst getMaster] getHeight]) / $::dbu}] }
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# partitions at both ends
set ch0 [instance u_ch0]
set chan_width [width $ch0]
set chan_height [height $ch0]
set north_y [expr {$die_height - $inset - $chan_height}]
set east_x [expr {$die_width - $inset - $chan_width}]
put $ch0 $inset $north_y R0
put [instance u_ch2] $inset $inset MX
put [instance u_ch1] $east_x $north_y MY
put [instance u_ch3] $east_x $inset R180

# snapshot pairs along the north of the middle in channel order 0, 2, 3, 1, each nearer
# its partition
# the west bank of a pair is mirrored so that both banks' pins face the pair's channel
set pair_channel 12.0
set middle_x [expr {$inset + $chan_width}]
set middle_width [expr {$east_x - $middle_x}]
set snap_width [width [bank snap 0 west]]
set snap_height [height [bank snap 0 west]]
set pair_width [expr {2 * $snap_width + $pair_channel}]
set x [expr {$middle_x + ($middle_width - 4 * $pair_width) / 2}]
foreach channel {0 2 3 1} {
  put [bank snap $channel west] $x [expr {$die_height - $inset - $snap_height}] MY
  put [bank snap $channel east] [expr {$x + $snap_width + $pair_channel}] [expr {$die_height - $inset - $snap_height}] R0
  set x [expr {$x + $pair_width}]
}
# log pairs along the south
set log_width [width [bank log 0 west]]
set pair_width [expr {2 * $log_width + $pair_channel}]
set x [expr {$middle_x + ($middle_width - 2 * $pair_width) / 2}]
foreach pair {0 1} {
  put [bank log $pair west] $x $inset MY
  put [bank log $pair east] [expr {$x + $log_width + $pair_channel}] $inset R0
  set x [expr {$x + $pair_width}]
}
