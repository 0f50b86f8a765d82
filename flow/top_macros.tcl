# Top macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set row_height 3.78

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Line the partitions up along the south edge, channel 0 at the west end.
# They stand one partition pitch apart, a whole number of strap pitches, so
# that the top's TopMetal1 straps run on into each of them.
set partition_y [expr {$core_y1 + $::env(PARTITION_SOUTH_BAND)}]
set partition_top 0
for { set channel 0 } { $channel < 4 } { incr channel } {
  set inst [$block findInst u_channel$channel]
  if { $inst eq "NULL" } {
    utl::error FLW 921 "Partition u_channel$channel not found"
  }
  set x [expr {$::env(PARTITION_ORIGIN_X) + $channel * $::env(PARTITION_PITCH)}]
  place_macro -macro_name u_channel$channel -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lassign [macro_size $inst] width height
  set partition_top [expr {$partition_y + $height}]

  # Keep the plain channel to the east free of cells
  if { $channel < 3 } {
    create_blockage -region [list [expr {$x + $width}] $partition_y \
      [expr {$x + $::env(PARTITION_PITCH)}] $partition_top]
  }
}

# Find each channel's two map SRAMs
set maps [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {^u_map_group([0-3])\.u_map([01])\.} [$inst getName] -> channel die] } {
    dict set maps $channel $die $inst
  }
}
if { [dict size $maps] != 4 } {
  utl::error FLW 922 "Expected the maps of 4 channels, found [dict size $maps]"
}

# Put each channel's maps 10 um apart on the north edge of its own quarter,
# pins facing south: channels 0 and 1 at the west end of the quarter,
# channels 2 and 3 at the east end, which leaves the centre to the solver,
# the stream pins and the units behind them
lassign [macro_size [dict get $maps 0 0]] map_width map_height
set map_y [expr {floor(($core_y2 - $map_height - $core_y1) / $row_height) * $row_height + $core_y1}]
set halo_y [expr {$map_y - $::env(SRAM_PIN_HALO)}]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set gap $::env(MAP_GAP)
set group_width [expr {2 * $map_width + $gap}]
set map_boxes {}
for { set channel 0 } { $channel < 4 } { incr channel } {
  if { $channel < 2 } {
    set group_x [expr {ceil(max($core_x1, $channel * $die_width / 4) / 0.48) * 0.48}]
  } else {
    set group_x [expr {floor((min($core_x2, ($channel + 1) * $die_width / 4) - $group_width) / 0.48) * 0.48}]
  }
  for { set die_index 0 } { $die_index < 2 } { incr die_index } {
    set inst [dict get $maps $channel $die_index]
    set x [expr {$group_x + $die_index * ($map_width + $gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $map_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
  }

  # Keep cells out of the pair and its pin halo
  set box [list $group_x $halo_y [expr {$group_x + $group_width}] $core_y2]
  create_blockage -region $box
  lappend map_boxes $box
  puts "Channel $channel maps: x [format %.2f $group_x] to [format %.2f [lindex $box 2]]"
}
set gap_x1 [lindex $map_boxes 1 2]
set gap_x2 [lindex $map_boxes 2 0]
puts "Partitions up to y [format %.2f $partition_top], maps from y [format %.2f $map_y], gap between channels 1 and 2 from x [format %.2f $gap_x1] to [format %.2f $gap_x2]"

# Fence the solver in the centre of the north strip, between the maps of
# channels 1 and 2, where it is equally far from every partition. The fence holds the
# solver's registers and the logic that feeds them, since only registers keep
# their unit's name after synthesis. The walk stops at the channels' slices,
# whose beat selects stand beside their partitions.
proc feeds_stop { inst } {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp|tie)} [$master getName]]
    || [string match $::env(SLICE_UNITS) [$inst getName]]}]
}
set members [dict create]
set nets {}
foreach inst [$block getInsts] {
  if { [string match $::env(SOLVER_UNIT).* [$inst getName]] } {
    dict set members [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
  }
}
set visited [dict create]
while { [llength $nets] > 0 } {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if { [dict exists $visited [$net getName]] } {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if { ![$iterm isOutputSignal] || [dict exists $members [$driver getName]] || [feeds_stop $driver] } {
      continue
    }
    dict set members [$driver getName] $driver
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        lappend nets [$input getNet]
      }
    }
  }
}
set solver_area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set solver_area [expr {$solver_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# Start the fence at the east edge of channel 1's maps and widen it until its
# area outside the maps and their halos holds the solver at its density. The
# rest of the gap, up to channel 2's maps, is left to the stream pins and the
# striper and gatherer behind them, whose wires would otherwise cross the
# solver.
proc free_area { x1 x2 y1 y2 boxes } {
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    set dx [expr {min($x2, $bx2) - max($x1, $bx1)}]
    set dy [expr {min($y2, $by2) - max($y1, $by1)}]
    if { $dx > 0 && $dy > 0 } {
      set area [expr {$area - $dx * $dy}]
    }
  }
  return $area
}
set fence_height [expr {$core_y2 - $partition_top}]
set fence_x1 [expr {ceil($gap_x1 / 0.48) * 0.48}]
set fence_width [expr {round($solver_area / $::env(SOLVER_DENSITY) / $fence_height / 0.48) * 0.48}]
while { [free_area $fence_x1 [expr {$fence_x1 + $fence_width}] $partition_top $core_y2 $map_boxes] \
    < $solver_area / $::env(SOLVER_DENSITY) } {
  set fence_width [expr {$fence_width + 9.6}]
}
set fence [odb::dbRegion_create $block solver]
# Let other cells into the region. Repair buffers join no region, and an
# exclusive fence pushed those of the solver's own nets to its edges, where
# their wires crossed it and overflowed global routing.
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence [expr {round($fence_x1 * $dbu)}] [expr {round($partition_top * $dbu)}] \
  [expr {round(($fence_x1 + $fence_width) * $dbu)}] [expr {round($core_y2 * $dbu)}]
dict for {name inst} $members {
  $fence addInst $inst
}
puts "Solver fence: [dict size $members] cells, [format %.0f $solver_area] um2, [format %.1f $fence_width] x [format %.1f $fence_height] um"

# Keep the synchronizers of the west-edge asynchronous inputs beside that
# edge, in the column west of partition 0, so that each input reaches its
# first stage well within its bound. The core reset is the exception: its
# synchronizer joins the solver's region at the die's centre, the root from
# which its reset reaches every register of the top within a clock.
set west_sync [odb::dbRegion_create $block west_synchronizers]
$west_sync setRegionType INCLUSIVE
odb::dbBox_create $west_sync [expr {round($core_x1 * $dbu)}] [expr {round($partition_y * $dbu)}] \
  [expr {round(($core_x1 + $::env(SYNC_COLUMN_WIDTH)) * $dbu)}] [expr {round($partition_top * $dbu)}]
set placed_west 0
set placed_centre 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp $::env(WEST_SYNCHRONIZERS) $name] } {
    $west_sync addInst $inst
    incr placed_west
  } elseif { [regexp $::env(CENTRE_SYNCHRONIZERS) $name] } {
    $fence addInst $inst
    incr placed_centre
  }
}
puts "Synchronizers: $placed_west by the west edge, $placed_centre at the centre"

# Keep the read registers by their SRAMs
source [file join [file dirname [info script]] sram_registers.tcl]
