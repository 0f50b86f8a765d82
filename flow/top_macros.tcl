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

# Find the map SRAMs
set maps {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match u_map* [$inst getName]] } {
    lappend maps [list [$inst getName] $inst]
  }
}
set maps [lsort -dictionary -index 0 $maps]
if { [llength $maps] != 8 } {
  utl::error FLW 922 "Expected 8 map SRAMs, found [llength $maps]"
}
# Line the maps up along the north edge with their pins facing south, u_map0
# to u_map3 (channels 0 and 1) from the west end and u_map4 to u_map7
# (channels 2 and 3) to the east end
lassign [macro_size [lindex $maps 0 1]] map_width map_height
set map_y [expr {floor(($core_y2 - $map_height - $core_y1) / $row_height) * $row_height + $core_y1}]
set gap $::env(MAP_GAP)
set group_width [expr {4 * $map_width + 3 * $gap}]
foreach entry $maps {
  lassign $entry name inst
  regexp {^u_map([0-9]+)} $name -> index
  if { $index < 4 } {
    set x [expr {$core_x1 + $index * ($map_width + $gap)}]
  } else {
    set x [expr {$core_x2 - $group_width + ($index - 4) * ($map_width + $gap)}]
  }
  set x [expr {round($x / 0.48) * 0.48}]
  place_macro -macro_name [$inst getName] -location [list $x $map_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Keep cells out of each group and its pin halo
set halo_y [expr {$map_y - $::env(SRAM_PIN_HALO)}]
create_blockage -region [list $core_x1 $halo_y [expr {$core_x1 + $group_width}] $core_y2]
create_blockage -region [list [expr {$core_x2 - $group_width}] $halo_y $core_x2 $core_y2]
puts "Partitions up to y [format %.2f $partition_top], maps from y [format %.2f $map_y], centre [format %.2f [expr {$core_x2 - $core_x1 - 2 * $group_width}]] um wide"

# Fence the solver in the centre of the north strip, between the two groups
# of maps, where it is equally far from every partition. The fence holds the
# solver's registers and the logic that feeds them, since only registers keep
# their unit's name after synthesis.
proc feeds_stop { inst } {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|slgcp|lgcp|tie)} [$master getName]]}]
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
set fence_height [expr {$core_y2 - $partition_top}]
set fence_width [expr {round($solver_area / $::env(SOLVER_DENSITY) / $fence_height / 0.48) * 0.48}]
set fence_x1 [expr {round(($core_x1 + $core_x2 - $fence_width) / 2 / 0.48) * 0.48}]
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
