# Floorplan copy with a wide channel and misplaced pins

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Move every shape of a pin so that its centre lands on a point in um
proc move_pin { name x y } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "bad case: no pin $name"
  }
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
    }
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer width height
      set x1 [expr {round($x * $::dbu) - $width / 2}]
      set y1 [expr {round($y * $::dbu) - $height / 2}]
      odb::dbBox_create $moved $layer $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]
    }
    $moved setPlacementStatus PLACED
  }
  puts "bad case: $name moved to ($x, $y)"
}

set top_edge [expr {double([$die yMax]) / $dbu}]
set east_edge [expr {double([$die xMax]) / $dbu}]
if { [$block getName] eq "tinamou_nvc" } {
  # Widen the channel between partitions 2 and 3 to 40 um
  set partition [$block findInst u_channel3]
  lassign [$partition getLocation] x y
  $partition setPlacementStatus PLACED
  $partition setLocation [expr {$x + round(20 * $dbu)}] $y
  $partition setPlacementStatus FIRM
  puts "bad case: u_channel3 moved 20 um east"

  # Put a channel pin on the west edge and an AXI4-Lite pin on the east edge
  move_pin ch1_cle 0 600
  move_pin s_axil_awvalid $east_edge 600
} else {
  # Put a command pin in the SRAM strip's column and a NAND pin on the north edge
  move_pin cmd_valid 300 $top_edge
  move_pin nand_cle 900 $top_edge
}

write_db $::env(BAD_DB)
puts "bad case: written to $::env(BAD_DB)"
