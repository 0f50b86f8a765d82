# Clock latency of a partition's flops, through the insertion delay that its
# timing view gives

proc view_insertion { lib_file slew } {
  set file [open $lib_file r]
  set lines [split [read $file] "\n"]
  close $file

  # Take the slew axis of the table template and the rise tables of the
  # two clock tree path arcs
  set axis {}
  set tables [dict create]
  set in_template 0
  set kind ""
  foreach line $lines {
    if { [string match "*lu_table_template(template_2)*" $line] } {
      set in_template 1
    } elseif { $in_template && [regexp {index_1\("([^"]*)"\)} $line -> values] } {
      set axis [split $values ,]
      set in_template 0
    } elseif { [regexp {timing_type : (min|max)_clock_tree_path;} $line -> found] } {
      set kind $found
    } elseif { $kind ne "" && [regexp {values\("([^"]*)"\)} $line -> values] } {
      dict set tables $kind [split $values ,]
      set kind ""
    }
  }
  if { [llength $axis] < 2 || [dict size $tables] != 2 } {
    error "no clock tree path tables in $lib_file"
  }

  # Interpolate the late table at the slew
  set total 0.0
  foreach kind {max} {
    set values [dict get $tables $kind]
    set value [lindex $values end]
    for { set i 1 } { $i < [llength $axis] } { incr i } {
      if { $slew <= [lindex $axis $i] } {
        set x1 [lindex $axis [expr {$i - 1}]]
        set x2 [lindex $axis $i]
        set y1 [lindex $values [expr {$i - 1}]]
        set y2 [lindex $values $i]
        set value [expr {$y1 + ($y2 - $y1) * ($slew - $x1) / ($x2 - $x1)}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return $total
}

proc partition_flop_latency { pin lib_file } {
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  return [expr {$arrival + [view_insertion $lib_file $slew]}]
}
