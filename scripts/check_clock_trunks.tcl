# Clock trunk wiring check

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_layers {Metal4 Metal5}
set reach [expr {round(2.0 * $dbu)}]
set stack_reach [expr {round(6.0 * $dbu)}]

proc um { value } {
  return [expr {double($value) / $::dbu}]
}

# Signal pins of one instance by direction
proc signal_pins { inst direction } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm getIoType] eq $direction } {
      lappend pins $iterm
    }
  }
  return $pins
}

# Walk the clock network from a net through buffers, inverters and clock
# gates. A net is a trunk if one of its loads is a buffer or an inverter (a
# cell with one input and one output). Flip-flops (cells with a D pin) and
# macros end the walk.
proc walk_clock { net } {
  if { [dict exists $::clock_nets [$net getName]] } {
    return
  }
  set trunk 0
  set next {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || [$inst findITerm D] ne "NULL" } {
      continue
    }
    set outputs [signal_pins $inst OUTPUT]
    if { [llength [signal_pins $inst INPUT]] == 1 && [llength $outputs] == 1 } {
      set trunk 1
    }
    foreach output $outputs {
      if { [$output getNet] ne "NULL" } {
        lappend next [$output getNet]
      }
    }
  }
  dict set ::clock_nets [$net getName] $trunk
  foreach load $next {
    walk_clock $load
  }
}

# Start from every clock port
set ::clock_nets [dict create]
set roots {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net ne "NULL" && [$port getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK" } {
    lappend roots [$port getName]
    walk_clock $net
  }
}
set trunks [lsort [dict keys [dict filter $::clock_nets value 1]]]
puts "Clock ports: [join $roots {, }]"
puts "Clock nets: [dict size $::clock_nets], trunks: [llength $trunks]"

# Pin boxes of a net grown by a reach
proc pin_boxes { net reach } {
  set boxes {}
  foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap port [$net getBTerms] {$port getBBox}]] {
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc touches_any { x1 y1 x2 y2 boxes } {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if { $x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2 } {
      return 1
    }
  }
  return 0
}

proc inside_any { x1 y1 x2 y2 boxes } {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if { $x1 >= $bx1 && $y1 >= $by1 && $x2 <= $bx2 && $y2 <= $by2 } {
      return 1
    }
  }
  return 0
}

# Check whether full-width segments on a layer cover a box together: cut the
# box at their edges and look for each piece's centre inside one of them
proc covered_by_wide { layer x1 y1 x2 y2 segments } {
  set wide {}
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach segment $segments {
    lassign $segment other_layer ox1 oy1 ox2 oy2
    if { $other_layer ne $layer || min($ox2 - $ox1, $oy2 - $oy1) < 2 * [$layer getMinWidth]
         || $ox2 <= $x1 || $ox1 >= $x2 || $oy2 <= $y1 || $oy1 >= $y2 } {
      continue
    }
    lappend wide [list $ox1 $oy1 $ox2 $oy2]
    foreach x [list $ox1 $ox2] {
      if { $x > $x1 && $x < $x2 } {
        lappend xs $x
      }
    }
    foreach y [list $oy1 $oy2] {
      if { $y > $y1 && $y < $y2 } {
        lappend ys $y
      }
    }
  }
  if { [llength $wide] == 0 } {
    return 0
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for { set i 1 } { $i < [llength $xs] } { incr i } {
    set cx [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    for { set j 1 } { $j < [llength $ys] } { incr j } {
      set cy [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
      set inside 0
      foreach box $wide {
        lassign $box bx1 by1 bx2 by2
        if { $cx > $bx1 && $cx < $bx2 && $cy > $by1 && $cy < $by2 } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        return 0
      }
    }
  }
  return 1
}

# Check that the net's rule doubles width and spacing on the trunk layers
proc rule_is_double { net } {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" } {
    return 0
  }
  foreach name $::trunk_layers {
    set layer [[$::block getTech] findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule eq "NULL" } {
      return 0
    }
    if { [$layer_rule getWidth] < 2 * [$layer getMinWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing] } {
      return 0
    }
  }
  return 1
}

# Measure every wire segment of each trunk. Vias carry no length. Pin access
# is counted apart: a segment wholly within 2 um of one of the net's pins, or
# a Metal1 to Metal3 segment wholly within 6 um of one, which covers a via
# stack that lands beside its pin and a jumper between two close pins. A
# narrow trunk-layer piece shorter than the trunk width that touches a via is
# the router's via landing patch, and one narrower than the layer's minimum
# width is a notch fill, which no wire can be. Both count with pin access.
set failed {}
set sums {0.0 0.0 0.0 0.0}
set shape [odb::dbShape]
puts [format "%-40s %10s %10s %10s %10s  %s" net total_um off_m4m5 narrow pin_access result]
foreach name $trunks {
  set net [$block findNet $name]
  set total 0.0
  set off_layer 0.0
  set narrow 0.0
  set pin_access 0.0
  set faults {}
  set boxes [pin_boxes $net $reach]
  set stack_boxes [pin_boxes $net $stack_reach]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    lappend faults "no wire"
  } else {
    set vias {}
    set segments {}
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while { [$walker next $shape] } {
      if { [$shape isVia] } {
        lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach segment $segments {
      lassign $segment layer x1 y1 x2 y2

      # Skip a shape that full-width wires of the net on its layer cover
      # together: the router leaves such patches at corners and ends, and
      # they add no wire
      if { min($x2 - $x1, $y2 - $y1) < 2 * [$layer getMinWidth]
           && [covered_by_wide $layer $x1 $y1 $x2 $y2 $segments] } {
        continue
      }
      set width [expr {min($x2 - $x1, $y2 - $y1)}]
      set length [um [expr {max($x2 - $x1, $y2 - $y1) - $width}]]
      set total [expr {$total + $length}]
      set trunk_layer [expr {[$layer getName] in $trunk_layers}]
      set patch [expr {$trunk_layer && $width < 2 * [$layer getMinWidth] && $length < 2 * [um [$layer getMinWidth]] \
        && ([touches_any $x1 $y1 $x2 $y2 $vias] || $width < [$layer getMinWidth])}]
      if { [inside_any $x1 $y1 $x2 $y2 $boxes] || $patch
           || (!$trunk_layer && [inside_any $x1 $y1 $x2 $y2 $stack_boxes]) } {
        set pin_access [expr {$pin_access + $length}]
      } elseif { !$trunk_layer } {
        set off_layer [expr {$off_layer + $length}]
        lappend faults [format "%s segment %.2f um at (%.2f, %.2f)" [$layer getName] $length [um $x1] [um $y1]]
      } elseif { $width < 2 * [$layer getMinWidth] } {
        set narrow [expr {$narrow + $length}]
        lappend faults [format "%s segment %.2f um at (%.2f, %.2f) is %.2f um wide" \
          [$layer getName] $length [um $x1] [um $y1] [um $width]]
      }
    }
  }
  if { ![rule_is_double $net] } {
    lappend faults "rule is not double width and spacing on [join $trunk_layers { and }]"
  }

  set result [expr {[llength $faults] == 0 ? "pass" : "FAIL"}]
  puts [format "%-40s %10.2f %10.2f %10.2f %10.2f  %s" $name $total $off_layer $narrow $pin_access $result]
  foreach fault [lrange $faults 0 9] {
    puts "    $fault"
  }
  if { [llength $faults] > 10 } {
    puts "    and [expr {[llength $faults] - 10}] more"
  }
  if { [llength $faults] > 0 } {
    lappend failed $name
  }
  set sums [lmap sum $sums value [list $total $off_layer $narrow $pin_access] {expr {$sum + $value}}]
}

# Summarize and fail on any fault, or on a design without trunks
lassign $sums total off_layer narrow pin_access
puts [format "Trunks: %d, failing: %d. Length %.1f um, off %s %.1f um, under double width %.1f um, pin access %.1f um" \
  [llength $trunks] [llength $failed] $total [join $trunk_layers /] $off_layer $narrow $pin_access]
if { [llength $trunks] == 0 } {
  puts "CLOCK TRUNKS FAIL: no clock trunk found"
  exit 1
}
if { [llength $failed] > 0 } {
  puts "CLOCK TRUNKS FAIL: [llength $failed] nets"
  exit 1
}
puts "CLOCK TRUNKS PASS"
