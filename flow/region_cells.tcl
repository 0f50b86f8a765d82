# Repair cells in fenced regions

# Put each placed cell of no region that stands inside a region into that
# region, ahead of legalizing. Repairs place their buffers along the nets, and
# the legalizer moves every cell of no region out of all regions: on the top,
# the repeaters of the core reset's branches across the solver's fence piled
# up at its two edges, 20 in a row within 20 um, and left a 770 um wire
# between them (run 13). Set REGION_REPAIR_CELLS to 1 to enable.
proc join_regions { } {
  if { ![info exists ::env(REGION_REPAIR_CELLS)] || !$::env(REGION_REPAIR_CELLS) } {
    return
  }
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if { [$inst getRegion] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"
         || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box region x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        $region addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Regions: $joined cells joined the regions they stand in"
}
