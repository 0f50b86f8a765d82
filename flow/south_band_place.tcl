# Before the top's global placement: the band south of the partitions is
# blocked, so that the strip's logic and registers stay in the strip. The
# band is left for the port buffers of the NAND channels, the clock tree and
# the repairs, and flow/top_global_place.tcl takes the blockage out again
# after global placement. With the band open to placement, 133 registers and
# 2,294 other cells of the strip spread into its four rows; their clock tree
# ran along the band with buffers that legalization had moved hundreds of
# microns apart, and those registers were the latest of the tree, 0.23 ns
# after 99% of the top's (run 17).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_y2 [expr {[$core yMin] + round($::env(PARTITION_SOUTH_BAND) * $dbu)}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_y2
puts "South band: placement blocked from y [expr {double([$core yMin]) / $dbu}] to [expr {double($band_y2) / $dbu}] um"
