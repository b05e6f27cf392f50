# repository root
set root [file normalize [file join [file dirname [info script]] .. ..]]

# environment overrides
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# input file with override
proc input_file {name default} {
  set path [setting $name $default]
  if {![file readable $path]} { error "$name: no readable file $path" }
  return $path
}

# corner libraries, SS from WC and FF from BC
proc liberty_files {corner} {
  set folder [file join [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7] lib NLDM]
  set files {}
  foreach flavour {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set name asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$date
      lappend files [lindex [glob -nocomplain $folder/$name.lib $folder/$name.lib.gz] 0]
    }
  }
  # one SRAM view for both corners, derated in the SDC
  lappend files $folder/fakeram_256x64.lib $folder/fakeram7_128x64.lib
  foreach file $files {
    if {![file readable $file]} { error "no Liberty $file for corner $corner" }
  }
  return $files
}

# skew schedule rows
proc read_schedule {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set header [string trim [lindex $lines 0]]
  if {$header ne "level,clock,pins,offset_ps,reason,path"} { error "$path: unexpected header '$header'" }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {[string trim $line] eq ""} continue
    set fields [csv_fields [string trimright $line \r]]
    if {[llength $fields] != 6} { error "$path line $number: [llength $fields] fields, expected 6" }
    lassign $fields level clock pins offset reason
    if {$level ni {cre_chan cre_top}} { error "$path line $number: unknown level '$level'" }
    if {$clock eq "" || $pins eq ""} { error "$path line $number: no clock or no pins" }
    if {![string is double -strict $offset]} { error "$path line $number: offset '$offset' is not a number" }
    if {[string trim $reason] eq ""} { error "$path line $number: no reason" }
    lappend rows [dict create line $number level $level clock $clock pins $pins offset $offset]
  }
  return $rows
}

# one CSV line
proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  set length [string length $line]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $line $index]
    if {$quoted} {
      if {$char eq "\"" && [string index $line [expr {$index + 1}]] eq "\""} {
        append field "\""
        incr index
      } elseif {$char eq "\""} {
        set quoted 0
      } else {
        append field $char
      }
    } elseif {$char eq "\""} {
      set quoted 1
    } elseif {$char eq ","} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  if {$quoted} { error "unterminated quote in '$line'" }
  lappend fields $field
  return $fields
}

# parasitics check, without tie cells and the tree's dummy loads (clkload<N>)
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $annotation -> none partly]} {
    error "parasitic annotation report not understood"
  }
  if {$partly} { error "$partly drivers have only part of their parasitics" }
  set unannotated 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} {
      incr unannotated
      continue
    }
    set net [$pin net]
    set loads [expr {$net eq "NULL" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
    if {$loads && ![string match TIE* [get_property [$pin instance] ref_name]]} { incr unannotated }
  }
  if {$unannotated} { error "$unannotated drivers have no parasitics" }
}

# pin names without escapes
proc plain_name {pin} {
  return [string map {\\ {}} [get_full_name $pin]]
}

# clock latency in ps
proc clock_latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
  return $arrival
}

# spread and mean
proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# figure lines and misses
set misses 0
proc figure {level name value target met} {
  puts [format "%-13s %-52s %12s  %-16s %s" $level $name $value $target [expr {$met ? "met" : "MISSED"}]]
  if {!$met} { incr ::misses }
}

proc report_figure {level name value} {
  puts [format "%-13s %-52s %12s  %-16s %s" $level $name $value - reported]
}
