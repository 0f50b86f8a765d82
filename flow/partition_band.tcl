# Metal5 band for the parent

set height $::env(PARTITION_BAND_HEIGHT)
if { $height > 0 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set band_y [expr {[$die yMax] - round($height * $dbu)}]
  set band_y_um [expr {double($band_y) / $dbu}]
  set metal5 [[ord::get_db_tech] findLayer Metal5]

  # Check that the SRAMs, and so their grid, stay below the band
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > $band_y } {
      utl::error FLW 951 "Partition band: [$inst getName] reaches y = [expr {double([[$inst getBBox] yMax]) / $dbu}] um, above the band's south edge at $band_y_um um"
    }
  }

  # Find the TopMetal1 straps
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" } {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  # Check that the band's only supply Metal5 is the pads of the strap via stacks
  set pads 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach shape $shapes {
          if { [$shape getTechLayer] ne $metal5 || [$shape yMax] <= $band_y } {
            continue
          }
          set under_strap 0
          foreach strap $straps {
            if { [$shape xMin] >= [lindex $strap 0] && [$shape xMax] <= [lindex $strap 1] } {
              set under_strap 1
              break
            }
          }
          if { !$under_strap } {
            utl::error FLW 952 "Partition band: [$net getName] has Metal5 at ([$shape xMin] [$shape yMin]) ([$shape xMax] [$shape yMax]) dbu in the band, outside every TopMetal1 strap"
          }
          incr pads
        }
      }
    }
  }

  # Over the SRAM strip and just east of it, the band starts at the top of
  # the strip's halo. The clock tree's leaf drivers for the registers above
  # the strip stay there (flow/partition_band_cts.tcl), and their trunks run
  # east-west on Metal5 below the halo's top from the strip's end. With the
  # band down to its usual edge the trunks had only the 16 um between the
  # SRAMs and the band, where the staging buffer's pins leave north, and 3 of
  # 198 took 2 to 10 um of Metal3 (run 17).
  set corridor_x2 ""
  set corridor_y2 ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box yMax] > $band_y } {
      set corridor_x2 [expr {$corridor_x2 eq "" ? [$box xMax] : max($corridor_x2, [$box xMax])}]
      set corridor_y2 [expr {$corridor_y2 eq "" ? [$box yMax] : max($corridor_y2, [$box yMax])}]
    }
  }

  # Block the band for signal and clock routing. This must follow pdngen,
  # which cuts the rails' via stacks under a blockage and then fails to
  # repair the rails.
  if { $corridor_x2 eq "" } {
    odb::dbObstruction_create $block $metal5 [$die xMin] $band_y [$die xMax] [$die yMax]
    puts "Partition band: Metal5 blocked from y = $band_y_um um to the north edge, $pads via stack shapes kept"
  } else {
    set corridor_x2 [expr {min([$die xMax], $corridor_x2 + round($::env(PARTITION_BAND_CORRIDOR_EAST) * $dbu))}]
    odb::dbObstruction_create $block $metal5 $corridor_x2 $band_y [$die xMax] [$die yMax]
    odb::dbObstruction_create $block $metal5 [$die xMin] $corridor_y2 $corridor_x2 [$die yMax]
    puts [format "Partition band: Metal5 blocked from y = %.2f um to the north edge, and from y = %.2f um west of x = %.2f um, %d via stack shapes kept" \
      $band_y_um [expr {double($corridor_y2) / $dbu}] [expr {double($corridor_x2) / $dbu}] $pads]
  }
}
