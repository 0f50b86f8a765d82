# Clock tree out of the partition band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_y [expr {[[$block getDieArea] yMax] - round($::env(PARTITION_BAND_HEIGHT) * $dbu)}]
set band_y_um [expr {double($band_y) / $dbu}]

# Find the lowest row in the band and the rows under it. The tree's cells
# keep a clearance from the band, because the Metal5 blockage takes part of
# the routing cells along its edge: packed there, their trunks went to Metal3.
set clearance [expr {round($::env(PARTITION_BAND_CTS_CLEARANCE) * $dbu)}]
set fence_y ""
set rows {}
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] > $band_y } {
    lappend band_rows [list [$box yMin] [$row getOrient]]
    if { $fence_y eq "" || [$box yMin] < $fence_y } {
      set fence_y [$box yMin]
    }
  } elseif { [$box yMax] <= $band_y - $clearance } {
    lappend rows [list [$box yMin] [$row getOrient]]
  }
}
if { $fence_y eq "" || [llength $rows] == 0 } {
  utl::error FLW 953 "Partition band: no rows both in and below the band at y = $band_y_um um"
}
set rows [lsort -integer -decreasing -index 0 [lsort -unique $rows]]
set top_y [lindex $rows 0 0]

proc nearest_row { y rows } {
  set best [lindex $rows 0]
  foreach row $rows {
    if { abs([lindex $row 0] - $y) < abs([lindex $best 0] - $y) } {
      set best $row
    }
  }
  return $best
}

# Collect the drivers of the clock nets that post_cts.tcl found
set tree_cells [dict create]
foreach name [dict keys $::clock_net_kind] {
  foreach iterm [[$block findNet $name] getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set tree_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}

# Find the hard blockages under the band
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { ![$blockage isSoft] && [$box yMin] < $band_y && [$box yMax] > $top_y } {
    lappend blocked [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

# Fence every other cell in the band rows, so that the legalizer keeps them
# there and puts the tree's cells, which join no region, below the band
set fence [odb::dbRegion_create $block partition_band]
$fence setRegionType INCLUSIVE
set core [$block getCoreArea]
odb::dbBox_create $fence [$core xMin] $fence_y [$core xMax] [$core yMax]
set fenced 0
set moved {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"
       || [lindex [$inst getLocation] 1] < $fence_y } {
    continue
  }
  if { [dict exists $tree_cells [$inst getName]] } {
    lappend moved $inst
  } else {
    $fence addInst $inst
    incr fenced
  }
}

# Move the tree's cells under the band. Each keeps its x, and its height in
# the band becomes a depth below the clearance, scaled by the spread, so that
# the cells stay in order and their pins do not crowd. The SRAM strip's halo
# reaches into the band, and the first free row under it lies below the
# strip, round which every wire would have to run. A cell over the strip goes
# to the nearer end of the strip instead, its distance along the strip scaled
# by the spread, so that the cells for the far end stand nearest.
#
# A leaf driver over the strip stays in the band instead, on the first row
# above the strip's halo, at its own x. Sent to the strip's end, such leaves
# ran up to 750 um to their registers, whose clock pins then saw 217 ps of
# slew at the typical corner, over sign-off's 150 ps (run 17). The trunk to
# it runs east-west on Metal5 between the SRAMs and the band, and rises on
# Metal4.
set spread $::env(PARTITION_BAND_CTS_SPREAD)
set kept {}
foreach inst $moved {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set output [$inst findITerm X]
  if { $output eq "NULL" } {
    set output [$inst findITerm Y]
  }
  set leaf [expr {$output ne "NULL" && [$output getNet] ne "NULL"
                  && [dict get $::clock_net_kind [[$output getNet] getName]] eq "leaf"}]
  set over_strip 0
  foreach span $blocked {
    lassign $span x1 x2 y2
    if { $x + $width > $x1 && $x < $x2 } {
      set over_strip 1
      set halo_y $y2
    }
  }
  if { $leaf && $over_strip } {
    set row ""
    foreach candidate $band_rows {
      if { [lindex $candidate 0] >= $halo_y && ($row eq "" || [lindex $candidate 0] < [lindex $row 0]) } {
        set row $candidate
      }
    }
    if { $row eq "" } {
      utl::error FLW 957 "Partition band: no row above the SRAM strip's halo for [$inst getName]"
    }
    $inst setOrient [lindex $row 1]
    $inst setLocation $x [lindex $row 0]
    $fence addInst $inst
    lappend kept $inst
    continue
  }
  foreach span $blocked {
    lassign $span x1 x2
    if { $x + $width <= $x1 || $x >= $x2 } {
      continue
    }
    if { $x + $width / 2 - $x1 < $x2 - $x - $width / 2 && $x1 - $width >= [$core xMin] } {
      set x [expr {round($x1 - $width - ($x2 - $x) * $spread)}]
    } else {
      set x [expr {round($x2 + ($x - $x1) * $spread)}]
    }
    break
  }
  lassign [nearest_row [expr {$top_y - ($y - $fence_y) * $spread}] $rows] y orient
  $inst setOrient $orient
  $inst setLocation $x $y
}
puts "Partition band: [expr {[llength $moved] - [llength $kept]}] of [dict size $tree_cells] clock tree cells moved below y = $band_y_um um, [llength $kept] leaf drivers over the SRAM strip kept in the band above its halo, $fenced cells fenced in the band"

detailed_placement

# Check that no tree cell is left in the band, then drop the fence
set stray 0
foreach inst [dict values $tree_cells] {
  if { [[$inst getBBox] yMax] > $band_y && [lsearch -exact $kept $inst] < 0 } {
    puts "Partition band: [$inst getName] stands at y = [expr {double([lindex [$inst getLocation] 1]) / $dbu}] um"
    incr stray
  }
}
foreach inst [$fence getRegionInsts] {
  $fence removeInst $inst
}
odb::dbRegion_destroy $fence
if { $stray > 0 } {
  utl::error FLW 954 "Partition band: $stray clock tree cells left in the band after legalizing"
}
check_placement -verbose
