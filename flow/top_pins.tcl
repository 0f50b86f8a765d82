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

# Put the DRAM streams in the centre of the north edge, between the two
# groups of map SRAMs, and the rest but the NAND channels on the west edge
set centre [expr {($die_x1 + $die_x2) / 2}]
set half_span [expr {$::env(STREAM_PIN_SPAN) / 2.0}]
set_io_pin_constraint -pin_names $stream_pins \
  -region top:[expr {$centre - $half_span}]-[expr {$centre + $half_span}]
set_io_pin_constraint -pin_names $west_pins -region left:*

# Put each NAND channel under its partition's east column, where the
# partition has its own channel pins: from its westmost signal pin to its
# east edge
for { set channel 0 } { $channel < 4 } { incr channel } {
  set partition [$block findInst u_channel$channel]
  set column_x1 1e9
  foreach iterm [$partition getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set column_x1 [expr {min($column_x1, double([[$iterm getBBox] xMin]) / $dbu)}]
    }
  }
  set column_x2 [expr {double([[$partition getBBox] xMax]) / $dbu}]
  set_io_pin_constraint -pin_names $channel_pins($channel) -region bottom:$column_x1-$column_x2
  puts "Channel $channel pins: [llength $channel_pins($channel)] in x [format %.1f $column_x1] to [format %.1f $column_x2]"
}
puts "Top pins: [llength $stream_pins] stream pins north, [llength $west_pins] west"
