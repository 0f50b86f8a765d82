# Strip quarter-line crossings

if { [string match *.def $::env(DESIGN_DB)] } {
  foreach lef $::env(LEVEL_LEFS) {
    read_lef $lef
  }
  read_def $::env(DESIGN_DB)
} else {
  read_db $::env(DESIGN_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr {double($value) / $::dbu}]
}

proc fail { text } {
  puts "STRIP CROSSINGS FAIL: $text"
  exit 1
}

# Find the partitions and the strip above them
set partition_master [expr {[info exists ::env(PARTITION_MASTER)] ? $::env(PARTITION_MASTER) : "nvc_channel"}]
set partitions {}
set strip_low ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $partition_master && [$inst isPlaced] } {
    lappend partitions [$inst getName]
    set top [[$inst getBBox] yMax]
    if { $strip_low eq "" || $top > $strip_low } {
      set strip_low $top
    }
  }
}
if { [llength $partitions] == 0 } {
  fail "no placed instance of $partition_master in [$block getName]"
}
set die [$block getDieArea]
set strip_high [$die yMax]
if { $strip_low >= $strip_high } {
  fail "the partitions reach the die's north edge, so there is no strip"
}
set width [expr {[$die xMax] - [$die xMin]}]
set lines [lmap share {0.25 0.5 0.75} {expr {[$die xMin] + round($share * $width)}}]
puts [format "Partitions: %s; strip y %.2f to %.2f um; die width %.2f um" \
  [join [lsort $partitions] {, }] [um $strip_low] [um $strip_high] [um $width]]

# Count each net once for each line that its wires, or its pins where it has
# no wire, carry across within the strip
set counts {0 0 0}
set routed 0
set by_pins 0
set crossing_nets 0
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] } {
    continue
  }
  set crossed {0 0 0}
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    incr routed
    $walker begin $wire
    while { [$walker getNextPath $path] } {
      while { [$walker getNextShape $piece] } {
        set shape [$piece cget -shape]
        if { [$shape isVia] } {
          continue
        }
        set x1 [$shape xMin]
        set x2 [$shape xMax]
        set y1 [$shape yMin]
        set y2 [$shape yMax]
        set middle [expr {($y1 + $y2) / 2}]
        if { $x2 - $x1 <= $y2 - $y1 || $middle < $strip_low || $middle > $strip_high } {
          continue
        }
        set crossed [lmap line $lines seen $crossed {expr {$seen || ($x1 < $line && $line < $x2)}}]
      }
    }
  } else {
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap port [$net getBTerms] {$port getBBox}]]
    if { [llength $boxes] < 2 } {
      continue
    }
    incr by_pins
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    if { $y2 >= $strip_low && $y1 <= $strip_high } {
      set crossed [lmap line $lines {expr {$x1 < $line && $line < $x2}}]
    }
  }
  set counts [lmap count $counts seen $crossed {expr {$count + $seen}}]
  if { [tcl::mathop::+ {*}$crossed] > 0 } {
    incr crossing_nets
  }
}

# Report, and fail where nothing is routed
puts "Signal nets: $routed routed, $by_pins counted by their pins"
if { $routed == 0 } {
  fail "no net of [$block getName] has routed wires"
}
foreach line $lines count $counts name {W/4 W/2 3W/4} {
  puts [format "  x = %-5s %9.2f um  %6d nets" $name [um $line] $count]
}
puts [format "  total                  %6d crossings by %d nets" [tcl::mathop::+ {*}$counts] $crossing_nets]
puts "STRIP CROSSINGS PASS"
