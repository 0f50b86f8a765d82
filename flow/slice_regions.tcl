# Per-channel slice regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set row_height 3.78
set site_width 0.48
if { ![info exists ::env(PLACE_DENSITY)] } {
  utl::error FLW 961 "Slice regions: PLACE_DENSITY is not set"
}
set density $::env(PLACE_DENSITY)

# Width of each per-channel boundary register bus of the top, over all four
# channels. Bit i belongs to channel i / (width / 4).
set boundary_widths {
  cmd_valid 4 cmd_op 12 cmd_die 4 cmd_row 84 cmd_final 4 cmd_cancel 4 cmd_ready 4
  rsp_valid 4 rsp_op 12 rsp_fail 4 rsp_die 4 rsp_row 84 rsp_data 32
  dump_data 32 dump_ready 4
  rd_valid 4 rd_data 32 rd_record 4 rd_sector_end 4 rd_uncorrectable 4 rd_corrected 16 rd_ready 4
  syn_valid 4 syn_data 104 loc_valid 4 fill_peak 40
}

# Find the channel and unit of a cell that serves one channel alone: every
# cell of the channel's solver slice, and its boundary registers. The
# gatherer's lanes and the vault's per-die state are read by shared logic
# every clock, so they stay with their readers.
proc slice_of { name master widths } {
  if { [regexp {^u_arbiter\.g_slice\[([0-3])\]\.u_slice\.} $name -> channel] } {
    return [list $channel solver]
  }
  if { ![regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} $master] } {
    return {}
  }
  if { [regexp {^([a-z_]+)_q\[([0-9]+)\]} $name -> bus bit] && [dict exists $widths $bus] } {
    return [list [expr {$bit / ([dict get $widths $bus] / 4)}] boundary]
  }
  return {}
}

# Collect the cells of each channel
array set members {0 {} 1 {} 2 {} 3 {}}
array set member_area {0 0.0 1 0.0 2 0.0 3 0.0}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set slice [slice_of [string map {\\ {}} [$inst getName]] [$master getName] $boundary_widths]
  if { $slice eq {} } {
    continue
  }
  lassign $slice channel unit
  if { [$inst getRegion] ne "NULL" } {
    utl::error FLW 962 "Slice regions: [$inst getName] is already in region [[$inst getRegion] getName]"
  }
  lappend members($channel) $inst
  set member_area($channel) [expr {$member_area($channel) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts "$channel $unit"
}
for { set channel 0 } { $channel < 4 } { incr channel } {
  if { ![dict exists $counts "$channel solver"] } {
    utl::error FLW 965 "Slice regions: no cell of channel $channel's solver slice in the netlist"
  }
}

# Collect the blockages above the partitions, the maps and their halos
set partition_top 0
for { set channel 0 } { $channel < 4 } { incr channel } {
  set partition [$block findInst u_channel$channel]
  if { $partition eq "NULL" || [$partition getPlacementStatus] eq "NONE" } {
    utl::error FLW 963 "Slice regions: partition u_channel$channel is not placed"
  }
  set partition_top [expr {max($partition_top, double([[$partition getBBox] yMax]) / $dbu)}]
}
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMax] > round($partition_top * $dbu) } {
    lappend keepouts [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# The regions made before this script, such as the solver's fence
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

for { set channel 0 } { $channel < 4 } { incr channel } {
  set partition [$block findInst u_channel$channel]

  # Find the east column, from the westmost signal pin to the east edge,
  # within the channel's quarter
  set column_x1 1e9
  foreach iterm [$partition getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set column_x1 [expr {min($column_x1, double([[$iterm getBBox] xMin]) / $dbu)}]
    }
  }
  set quarter_x1 [expr {max($core_x1, $channel * $die_width / 4)}]
  set quarter_x2 [expr {min($core_x2, ($channel + 1) * $die_width / 4)}]
  set column_x1 [expr {max($column_x1, $quarter_x1)}]
  set column_x2 [expr {min(double([[$partition getBBox] xMax]) / $dbu, $quarter_x2)}]

  # Take the strip's full height above the span, up to the lowest halo or
  # region that starts above the partitions, and size the region for its
  # members at the placement density, centred on the column and kept inside
  # the quarter. A region that starts with the strip, such as the solver's
  # fence, is kept clear of by moving the slice to its nearer side: a slice
  # inside the fence shared its sites, and legalization failed 924 sites
  # short (run 17). The height follows the span, so this is done twice.
  set region_y1 [expr {ceil(($partition_top - $core_y1) / $row_height - 1e-6) * $row_height + $core_y1}]
  set span_x1 $column_x1
  set span_x2 $column_x2
  for { set pass 0 } { $pass < 2 } { incr pass } {
    set region_y2 $core_y2
    foreach keepout [concat $keepouts $fences] {
      lassign $keepout x1 y1 x2 y2
      if { $y1 > $region_y1 + 1e-6 && $x1 < $span_x2 && $x2 > $span_x1 && $y1 < $region_y2 } {
        set region_y2 $y1
      }
    }
    set region_y2 [expr {floor(($region_y2 - $core_y1) / $row_height + 1e-6) * $row_height + $core_y1}]
    set height [expr {$region_y2 - $region_y1}]
    set width [expr {ceil($member_area($channel) / $density / $height / $site_width) * $site_width}]
    if { $width > $quarter_x2 - $quarter_x1 } {
      utl::error FLW 964 "Slice regions: channel $channel needs [format %.1f $width] um, wider than its quarter"
    }
    set centre [expr {($column_x1 + $column_x2) / 2}]
    set region_x1 [expr {round(($centre - $width / 2) / $site_width) * $site_width}]
    set region_x1 [expr {min(max($region_x1, $quarter_x1), $quarter_x2 - $width)}]
    foreach fence $fences {
      lassign $fence fx1 fy1 fx2 fy2
      if { $fy1 > $region_y1 + 1e-6 || $region_x1 >= $fx2 || $region_x1 + $width <= $fx1 } {
        continue
      }
      set west [expr {floor(($fx1 - $width) / $site_width) * $site_width}]
      set east [expr {ceil($fx2 / $site_width) * $site_width}]
      if { ($region_x1 - $west <= $east - $region_x1 || $east + $width > $quarter_x2) && $west >= $quarter_x1 } {
        set region_x1 $west
      } elseif { $east + $width <= $quarter_x2 } {
        set region_x1 $east
      } else {
        utl::error FLW 966 "Slice regions: channel $channel's region of [format %.1f $width] um fits beside no region in its quarter"
      }
    }
    set region_x2 [expr {$region_x1 + $width}]
    set span_x1 $region_x1
    set span_x2 $region_x2
  }
  foreach fence $fences {
    lassign $fence fx1 fy1 fx2 fy2
    if { $region_x1 < $fx2 && $region_x2 > $fx1 && $region_y1 < $fy2 && $region_y2 > $fy1 } {
      utl::error FLW 967 "Slice regions: channel $channel's region overlaps one made before at x [format %.1f $fx1] to [format %.1f $fx2]"
    }
  }

  # Make the region and put the members in it
  set region [odb::dbRegion_create $block slice$channel]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($region_x1 * $dbu)}] [expr {round($region_y1 * $dbu)}] \
    [expr {round($region_x2 * $dbu)}] [expr {round($region_y2 * $dbu)}]
  foreach inst $members($channel) {
    $region addInst $inst
  }

  set units {}
  foreach unit {solver boundary} {
    set count [expr {[dict exists $counts "$channel $unit"] ? [dict get $counts "$channel $unit"] : 0}]
    lappend units "$unit $count"
  }
  puts [format "Slice %d: %d cells (%s), %.0f um2, x %.2f to %.2f, y %.2f to %.2f" $channel \
    [llength $members($channel)] [join $units ", "] $member_area($channel) $region_x1 $region_x2 $region_y1 $region_y2]
}
