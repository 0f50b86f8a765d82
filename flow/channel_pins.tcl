# Channel pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x2 [expr {double([$die xMax]) / $dbu}]
set die_y2 [expr {double([$die yMax]) / $dbu}]

# Find the east column, beside the SRAM strip
set strip_x2 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set strip_x2 [expr {max($strip_x2, double([[$inst getBBox] xMax]) / $dbu + $::env(SRAM_PIN_HALO))}]
  }
}
set column_x1 [expr {$strip_x2 + $::env(PIN_COLUMN_GAP)}]
set column_x2 [expr {$die_x2 - $::env(PIN_EDGE_CLEARANCE)}]

# Sort the signal pins by edge
set nand_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { [string match nand_* $name] } {
    lappend nand_pins $name
  } elseif { $name ne "clk" } {
    lappend north_pins $name
  }
}

# Fix the clock pin at the middle of the column's north edge, so that the
# four copies present their clocks at one height. The pin has the width of
# the top's double-width trunks, which otherwise narrow to reach it.
set clock_x [expr {round(($column_x1 + $column_x2) / 2 / 0.48) * 0.48}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $clock_x $die_y2] \
  -pin_size {0.4 2.0} -force_to_die_boundary

# Put the NAND channel on the south edge and the rest on the north edge
set_io_pin_constraint -pin_names $nand_pins -region bottom:$column_x1-$column_x2
set_io_pin_constraint -pin_names $north_pins -region top:$column_x1-$column_x2
puts "Channel pins: [llength $nand_pins] south, [expr {[llength $north_pins] + 1}] north, in x $column_x1 to $column_x2"
