# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMin]) / $dbu}]
set die_x2 [expr {double([$die xMax]) / $dbu}]
set die_y2 [expr {double([$die yMax]) / $dbu}]

# Sort the signal pins by interface
set stream_pins {}
set west_pins {}
array set channel_pins {0 {} 1 {} 2 {} 3 {}}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { [string match s_axis_* $name] || [string match m_axis_* $name] } {
    lappend stream_pins $name
  } elseif { [regexp {^ch([0-3])_} $name -> channel] } {
    lappend channel_pins($channel) $name
  } elseif { $name ni {clk axil_clk} } {
    lappend west_pins $name
  }
}

# Put the clock pins on Metal5 at the trunk's double width, where the
# trunks leave them eastward, so that no narrow or upright stub joins a
# trunk to its pin
set die_y1 [expr {double([$die yMin]) / $dbu}]
set clock_y [expr {$die_y1 + 0.77 * ($die_y2 - $die_y1)}]
foreach {name offset} {clk 0.0 axil_clk 20.16} {
  place_pin -pin_name $name -layer Metal5 -location [list $die_x1 [expr {$clock_y + $offset}]] \
    -pin_size {4.0 0.4} -force_to_die_boundary
}

# Put the DRAM streams on the north edge between the solver's fence and the
# maps of channel 2, and the rest but the NAND channels on the west edge
set gap_x1 $die_x1
set gap_x2 $die_x2
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {^u_map_group([12])\.} [$inst getName] -> channel] } {
    if { $channel == 1 } {
      set gap_x1 [expr {max($gap_x1, double([[$inst getBBox] xMax]) / $dbu)}]
    } else {
      set gap_x2 [expr {min($gap_x2, double([[$inst getBBox] xMin]) / $dbu)}]
    }
  }
}
set maps_x1 $gap_x1
set maps_x2 $gap_x2
set solver [$block findRegion solver]
if { $solver ne "NULL" } {
  foreach box [$solver getBoundaries] {
    set gap_x1 [expr {max($gap_x1, double([$box xMax]) / $dbu)}]
  }
}
set centre [expr {($gap_x1 + $gap_x2) / 2}]
set half_span [expr {$::env(STREAM_PIN_SPAN) / 2.0}]

# Keep the span off the maps where the solver's fence fills the gap. Pins
# above an SRAM leave the router only the top layers and the few microns
# north of the macro, where detailed routing did not converge.
set centre [expr {min(max($centre, $maps_x1 + $half_span), $maps_x2 - $half_span)}]
set_io_pin_constraint -pin_names $stream_pins \
  -region top:[expr {$centre - $half_span}]-[expr {$centre + $half_span}]
set_io_pin_constraint -pin_names $west_pins -region left:*

# Put each NAND channel under its partition's east column, where the
# partition has its own channel pins: from its westmost signal pin to its
# east edge, within the channel's quarter of the die
set die_width [expr {$die_x2 - $die_x1}]
for { set channel 0 } { $channel < 4 } { incr channel } {
  set partition [$block findInst u_channel$channel]
  set column_x1 1e9
  foreach iterm [$partition getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set column_x1 [expr {min($column_x1, double([[$iterm getBBox] xMin]) / $dbu)}]
    }
  }
  set column_x2 [expr {double([[$partition getBBox] xMax]) / $dbu}]
  set column_x1 [expr {max($column_x1, $die_x1 + $channel * $die_width / 4)}]
  set column_x2 [expr {min($column_x2, $die_x1 + ($channel + 1) * $die_width / 4)}]
  set_io_pin_constraint -pin_names $channel_pins($channel) -region bottom:$column_x1-$column_x2
  puts "Channel $channel pins: [llength $channel_pins($channel)] in x [format %.1f $column_x1] to [format %.1f $column_x2]"
}
puts "Top pins: [llength $stream_pins] stream pins north, [llength $west_pins] west"
