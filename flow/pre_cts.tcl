# Before the clock tree

# Drop the placement regions once every cell is placed and legal. The tree
# builder and the repairs that follow add cells of no region, which the
# legalizer would move out of every region: on the top, the clock trunk's
# buffers over the solver piled up at its fence's edges, and the trunk ran
# 800 um back and forth between them, so that the solver's flops were the
# latest of both levels (run 14).
set block [ord::get_db_block]
set dropped 0
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
  incr dropped
}
puts "Regions: $dropped dropped ahead of the clock tree"
